# Flat setup and hold of one mode at one corner
source scripts/checks/flat_load.tcl
set report $env(CHECK_REPORT)

# Loaded nets without parasitics
# A driver with no load (an unused SRAM output) is left out. Many loaded ones mean that the
# parasitics belong to another netlist.
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $unannotated \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr missing
  }
}

# Results
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set wns [expr {min($setup, 0.0)}]

set paths [open $report w]
puts $paths "mode $mode, corner $corner, clock tree $::clock_tree_built"
close $paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

puts [format "FLAT %s %s %.3f %.3f %.3f %.3f %d" $mode $corner $setup $wns $tns $hold $missing]
