# Estimated parasitics of one placed level, written as SPEF for the flat timing run
# Cells and technology from the flow platform's copy of the kit, as the layout flow reads them
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $env(CHECK_SRAMS) {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
foreach lef $env(CHECK_BLOCK_LEFS) {
  read_lef $lef
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $env(CHECK_SRAMS) {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
foreach lib $env(CHECK_BLOCK_LIBS) {
  read_liberty $lib
}

read_def $env(CHECK_DEF)

# Nets named like an instance
# The timer reads a SPEF node NAME:N of such a net as a pin of the instance and drops it, which
# leaves the net partly without parasitics. These nets are renamed, and the level's netlist is
# written again to match.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_wire
    while {[$block findNet $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
}
write_verilog $env(CHECK_NETLIST)
puts "estimate: $renamed nets renamed, netlist written to $env(CHECK_NETLIST)"

# Wire values of the layout flow, so the estimate matches its placed timing
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $env(CHECK_SPEF)
puts "estimate: [llength [get_nets *]] nets written to $env(CHECK_SPEF)"
