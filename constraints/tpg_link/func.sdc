# Link partition, functional mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name core_clk -period 8.503 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Scan shift and the reset bypass are never used in operation, so both pins are held low for timing.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drive, load and grade
source constraints/boundary.sdc
source constraints/grade.sdc

# Budgets by interface, derived beside the port limits of the sign-off configuration
set link_delay 4.0
set top_delay 5.0
source constraints/tpg_link/ports.sdc

# Reset
# core_rst_n asserts at any time and leaves reset through the partition's tpg_reset_sync. As an
# asynchronous input it is bounded to one core_clk period instead of being timed against the clock.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports core_rst_n]
# Removal is left unchecked because the synchronizer times the release.
set_false_path -hold -from [get_ports core_rst_n]
