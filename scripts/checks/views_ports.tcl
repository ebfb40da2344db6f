# Worst setup and hold through each port of one level at one corner in func, flat or as its Liberty view
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set level $env(CHECK_LEVEL)
set corner $env(CHECK_CORNER)

switch -- $corner {
  slow    { set cells slow_1p08V_125C; set srams slow_1p08V_125C }
  fast    { set cells fast_1p32V_m40C; set srams fast_1p32V_m55C }
  typical { set cells typ_1p20V_25C;   set srams typ_1p20V_25C }
  default { error "views: unknown corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib

# Flat: the level's netlist with its partitions' netlists and every parasitic. As a view: one
# instance of the Liberty cell in a wrapper with the same ports.
if {$env(CHECK_VIEW) eq ""} {
  foreach sram $env(CHECK_SRAMS) {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$srams.lib
  }
  foreach netlist $env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $level
  read_spef $env(CHECK_SPEF)
  foreach instance $env(CHECK_PARTITIONS) {
    read_spef -path $instance $env(CHECK_PARTITION_SPEF)
  }
} else {
  read_liberty $env(CHECK_VIEW)
  read_verilog $env(CHECK_WRAPPER)
  link_design ${level}_view
}

# The mode's own constraints, read before the clocks are propagated so that every port delay counts
# from the clock's edge. On the built tree they would count from one of the level's registers,
# which the view hides.
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 0
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc worst_slack {side direction port} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side $direction $port -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
}

# Every port but the clocks' own
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set count 0
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  puts "PORT [get_full_name $port] input [worst_slack max -from $port] [worst_slack min -from $port]"
  incr count
}
foreach port [all_outputs] {
  puts "PORT [get_full_name $port] output [worst_slack max -to $port] [worst_slack min -to $port]"
  incr count
}
puts "PORTS $level $corner $count"
