# Port group top, scan shift

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Shift holds scan_en high, and scan_mode high so that the reset pins reach the flops directly
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drive, load and grade
source constraints/boundary.sdc
source constraints/grade.sdc

# Budgets by interface
set link_delay 16.0
set stream_delay 16.0
set apb_delay 16.0
set scan_core_delay 16.0
set scan_apb_delay 16.0
source constraints/tpg/ports.sdc

# Resets and test pins
# The tester drives them in step with the shift clocks, so they are timed as ordinary inputs.
set_input_delay {*}$core -max 16.0 [get_ports {core_rst_n scan_en scan_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {core_rst_n scan_en scan_mode}]
set_input_delay {*}$apb -max 16.0 [get_ports apb_rst_n]
set_input_delay {*}$apb -min 0.0 [get_ports apb_rst_n]

source constraints/tpg/crossings.sdc
