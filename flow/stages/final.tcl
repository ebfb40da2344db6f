# Final layout: the files for sign-off, then extracted timing of every scene and the layout's checks
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

set ::clock_tree_built 1
# The routed database, or the change made on it after sign-off
flow_open_scenes [expr {[info exists env(FLOW_FINAL_FROM)] && $env(FLOW_FINAL_FROM) ne "" ? $env(FLOW_FINAL_FROM) : "12_route"}]

# The database and DEF go out before extraction, which drops the router's patches
flow_save final
write_verilog $flow_dir/final.v
write_verilog -remove_cells [concat $fill_cells $antenna_diode] $flow_dir/final_logic.v

extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > [flow_report 13_timing.rpt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > [flow_report 13_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > [flow_report 13_electrical.rpt]
flow_clock_report 13_clock.rpt
flow_timing_summary 13_summary.rpt
# The nets onto the partitions' clock pins belong to the trunk, a root-level gate's own among them
set trunk_names [concat {*}[lmap pattern $clock_trunk_nets {lmap net [get_nets $pattern] {get_full_name $net}}]]
if {[info exists partitions]} {
  foreach name $partitions {
    set net [[[flow_find_macro $name] findITerm $clock_pin] getNet]
    if {[$net getName] ni $trunk_names} {
      lappend trunk_names [$net getName]
    }
  }
}
flow_trunk_report $trunk_names 13_trunk.rpt
flow_layer_report $route_top_layer 13_layers.rpt

# Sign-off reads slews and loads on the nets that case analysis holds still, scan_en among them
flow_free_port $scan_enable
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > [flow_report 13_electrical_free.rpt]
set report [open [flow_report 13_summary.rpt] a]
puts $report [format "slew_violations_scan_free %d" [sta::max_slew_violation_count]]
puts $report [format "capacitance_violations_scan_free %d" [sta::max_capacitance_violation_count]]
close $report

