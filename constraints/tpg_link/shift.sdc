# Link partition, scan shift

source /opt/signoff/sdc.tcl

# Clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Shift holds scan_en high, and scan_mode high so that the reset pin reaches the flops directly
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drive, load and grade
source constraints/boundary.sdc
source constraints/grade.sdc

# Budgets, derived beside the port limits of the sign-off configuration
set link_delay 20.0
set top_delay 20.0
source constraints/tpg_link/ports.sdc

# Reset and test pins
# The tester drives them in step with the shift clock, through the top, so they are timed as ordinary inputs.
set_input_delay {*}$core -max 20.0 [get_ports {core_rst_n scan_en scan_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {core_rst_n scan_en scan_mode}]
