# Placed timing at the slow corner, with ideal clocks
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

flow_open 7_place
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > [flow_report 8_timing.rpt]
report_checks -path_delay min -group_path_count 10 -digits 3 > [flow_report 8_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_report 8_electrical.rpt]

# Worst endpoints by unit, the first level of the instance name
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set name [get_full_name [get_property $path endpoint]]
  set instance [file dirname $name]
  if {$instance eq "." || ![regexp {^([^./]+)[./]} $instance -> unit]} {
    set unit "(top)"
  }
  set slack [get_property $path slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 $slack $name [get_full_name [get_property $path startpoint]]]
  }
  if {$slack < 0} {
    dict set units $unit [lreplace [dict get $units $unit] 0 0 [expr {[lindex [dict get $units $unit] 0] + 1}]]
  }
}
set report [open [flow_report 8_units.rpt] w]
puts $report [format "%-24s %8s %9s  %s" unit failing worst "worst path"]
dict for {unit item} $units {
  lassign $item count worst end start
  puts $report [format "%-24s %8d %9.3f  %s -> %s" $unit $count $worst $start $end]
}
close $report

# Summary figures
set block [ord::get_db_block]
set unit_um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $unit_um2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $unit_um2}]
set setup_worst [expr {[sta::worst_slack_cmd max] * 1e9}]
set setup_wns [expr {min(0.0, $setup_worst)}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]

set report [open [flow_report 8_summary.rpt] w]
puts $report [format "setup_worst_ns %.3f" $setup_worst]
puts $report [format "setup_wns_ns %.3f" $setup_wns]
puts $report [format "setup_tns_ns %.3f" $setup_tns]
puts $report [format "hold_worst_ns %.3f" $hold_wns]
puts $report [format "slew_violations %d" $slew_violations]
puts $report [format "capacitance_violations %d" $cap_violations]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_area_um2 %.0f" $core_area]
puts $report [format "level_utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
