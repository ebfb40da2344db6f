# One level's views read back: as a placed block (LEF and Liberty), or as a design (netlist, SPEF, SDC)
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set level $env(CHECK_LEVEL)
set views $env(CHECK_VIEWS)
set corner $env(CHECK_CORNER)
set session $env(CHECK_SESSION)

switch -- $corner {
  slow    { set cells slow_1p08V_125C; set srams slow_1p08V_125C }
  fast    { set cells fast_1p32V_m40C; set srams fast_1p32V_m55C }
  typical { set cells typ_1p20V_25C;   set srams typ_1p20V_25C }
  default { error "views: unknown corner $corner" }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# The level as its parent places it
if {$session eq "block"} {
  read_lef $views/$level/$level.lef
  read_liberty $views/$level/${level}_$corner.lib
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "views: $level.lef has no macro $level"
  }
  puts [format "VIEWS block %s %s %d LEF pins %d Liberty pins" $level $corner [llength [$master getMTerms]] \
    [llength [get_lib_pins */$level/*]]]
}

# The level's own contents, with the views of its macros and partitions
if {$session in {power design}} {
  foreach sram $env(CHECK_SRAMS) {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
    read_liberty $kit/sg13g2_sram/lib/${sram}_$srams.lib
  }
  foreach block $env(CHECK_BLOCKS) {
    read_lef $views/$block/$block.lef
    read_liberty $views/$block/${block}_$corner.lib
  }
  read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
}

# Netlist with supplies
if {$session eq "power"} {
  read_verilog $views/$level/${level}_power.v
  link_design $level
  puts [format "VIEWS power %s %d instances" $level [llength [get_cells *]]]
}

# Netlist, parasitics and the constraints of one mode
if {$session eq "design"} {
  read_verilog $views/$level/$level.v
  link_design $level
  read_spef $views/$level/${level}_$corner.spef
  read_sdc $views/$level/${level}_$env(CHECK_MODE).sdc

  # Loaded nets without parasitics; a driver with no load (an unused output) is left out
  with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
  set missing 0
  foreach line [split $unannotated \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set net [expr {[get_pins -quiet $name] ne "" ? [get_nets -quiet -of_objects [get_pins $name]] : [get_nets -quiet $name]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr missing
    }
  }
  puts [format "VIEWS design %s %s %s %.3f %.3f %d" $level $corner $env(CHECK_MODE) \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $missing]
}
