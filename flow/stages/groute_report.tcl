# Timing on the global routes, in a session of its own
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

set ::clock_tree_built 1
flow_open_scenes 11_groute
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > [flow_report 11_timing.rpt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > [flow_report 11_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > [flow_report 11_electrical.rpt]
flow_clock_report 11_clock.rpt
flow_timing_summary 11_summary.rpt
