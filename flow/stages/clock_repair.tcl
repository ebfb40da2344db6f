# Timing repair on the propagated clocks, in every mode at the slow and fast corners
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

# Port budgets follow the tree, so the constraints are read with the tree built. This runs in
# a session of its own: repairs in the session that built the tree were timed against clock
# arrivals that a new session did not see, and left 263 hold misses.
set ::clock_tree_built 1
flow_open_scenes 10_tree
estimate_parasitics -placement
flow_clock_report 10_tree.rpt

repair_design -case_ports
repair_timing -setup -setup_margin $clock_setup_margin

# Delay cells are allowed for hold alone. The SRAMs' inputs, whose hold requirement at the
# slow corner is near 1 ns, get a wider margin of their own.
unset_dont_use $hold_cells
flow_macro_hold_uncertainty $macro_hold_uncertainty
repair_timing -hold -hold_margin $clock_hold_margin
set_dont_use $hold_cells

detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_clock_report 10_clock.rpt
flow_timing_summary 10_summary.rpt

flow_save 10_clock
