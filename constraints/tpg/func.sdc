# Port group top, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 8.503 [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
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

# Budgets by interface
# The scan pins carry nothing in this mode, but the chains' last flops drive them, so they keep
# the share of the period that the tester takes in shift (16 of 40 ns).
set link_delay 3.0
set stream_delay 4.3
set apb_delay 8.0
set scan_core_delay [expr {0.4 * 8.503}]
# The layout flow sets flow_scan_margin: timed with the partitions flat, the scan inputs' long
# wires to the far partitions came 0.2 ns shorter than their views showed at the top
if {[info exists ::flow_scan_margin]} {
  set scan_core_delay [expr {$scan_core_delay + $::flow_scan_margin}]
}
set scan_apb_delay [expr {0.4 * 20.0}]
source constraints/tpg/ports.sdc

# Resets
# Both resets assert at any time and leave reset through a tpg_reset_sync, the core reset also
# through the one in each partition. As asynchronous inputs they are bounded to one core_clk
# period instead of being timed against a clock.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {core_rst_n apb_rst_n}]
# Removal is left unchecked because the synchronizer times the release.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

source constraints/tpg/crossings.sdc
