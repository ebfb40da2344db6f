# Port group top settings, by stage

# Floorplan
# The die holds four placed partitions (4 x 937,186 um2 of cells and macros) and the top's
# 640,895 um2 of cells, 4,389,639 um2 in all, at 52% flat: 8.44 mm2, or 3,751 x 2,251 um
# at 5:3. We take 3,760 um. The partitions (910.39 um each) and three 30 um channels fill
# 3,731.56 um of it, on a 30 um strip for the link port buffers, and the height follows
# from the partitions' abstract and the band (2,254.4 um in all).
set die_width        3760.0
set core_margin      3.78
set row_height       3.78
set site_width       0.48
set partition_gap    30.0
set port_strip       30.0
set partitions       {u_link0 u_link1 u_link2 u_link3}
set partition_halo   2.0

# Unit fences in the top band, by instance prefix, for the global placement. They leave a
# channel along the partitions' north edges, where the buses enter the partitions.
set unit_guides {
  centre {u_dist u_merge}
  west   {u_apb u_regs}
}
set guide_density  0.6
set guide_corridor 30.0

# The band holds the top's placed cells (640,895 um2) at 60% across the 3,752.44 um core,
# which is 284.7 um or 76 rows (287.28 um), over a 30 um bus channel: 317.28 um.
set top_cell_area_estimate 640895.0
set top_band [expr {ceil($top_cell_area_estimate / $guide_density / ($die_width - 2 * $core_margin) / $row_height) * $row_height + $guide_corridor}]

# Pins
set north_pins  {sw_* core_clk}
set north_pin_span 1200.0
set west_pins   {apb_* scan_* core_rst_n}
set clock_pin   core_clk
# The clock pin is on the trunk's layer at the trunk's width, long enough to reach over the root
# buffer in the top row, so the tree leaves it on Metal4 by vias alone
set clock_pin_layer Metal4
set clock_pin_size  {0.4 16.0}
set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3

# Layers
# Clock nets above the registers' own nets, the trunk among them, stay on Metal4 and Metal5.
set flow_signal_layers Metal2-Metal5
set flow_clock_layers  Metal4-Metal5
set flow_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_dfrbp* sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# Power grid
set rail_width          0.44
set strap_width         2.2
set strap_pitch         50.4
set strap_offset        25.2

# Scan
set scan_enable        scan_en
set scan_domains       {{core_clk {16 17 18}} {apb_clk {19}}}
set scan_band          37.8
set scan_last_excluded {*sync*.stage1*}

# Placement and repair
set place_density      0.55
set tree_buffer        sg13g2_buf_8
set tree_fanout        8
set tree_minimum_loads 64

# Checks of the placed top, where the partitions count with their contents
set flat_utilization           52.0
set flat_utilization_tolerance 2.0
set aspect_ratio               [expr {5.0 / 3.0}]
set aspect_tolerance_pct       5.0
set channel_max                30.0
set keepout_halo               $partition_halo
set macro_orientations         {u_link0 R0 u_link1 R0 u_link2 R0 u_link3 R0}
set pin_sides [list \
  bottom {link0_*} u_link0 \
  bottom {link1_*} u_link1 \
  bottom {link2_*} u_link2 \
  bottom {link3_*} u_link3 \
  top    $north_pins [list [expr {($die_width - $north_pin_span) / 2}] [expr {($die_width + $north_pin_span) / 2}]] \
  left   $west_pins *]
set max_signal_layer           Metal5
set supply_pin_layer           TopMetal2

# Clock tree
# The root buffer under the die pin drives the run down to the channel north of the
# partitions, where two buffers each drive one 940 um half of the H tree on Metal5 at twice its
# width, about 0.2 pF, under the 0.24 pF limit. A buffer midway between each pair of
# partitions drives the two 470 um arms down to their pins.
set apb_clock_pin      apb_clk
set clock_trunk_buffer sg13g2_buf_16
set clock_tap_buffer   sg13g2_buf_8
set clock_delay_buffer sg13g2_buf_2
set clock_trunk_nets   {core_clk clock_trunk_*}
# Nets drawn as wires before routing, from the clock pin to the first branch
set clock_drawn_nets   {core_clk clock_trunk_*}
# The band's tap, evened out again against the partitions on the extracted wires
set clock_band_tap     {^clock_tap_band[0-9]*$}
set clock_root_offset  2.0
set clock_tree_offset  10.0
# Root-level gates stand this far apart in the row under the root, and so do the arms of a pair
set clock_gate_pitch   30.0
# An upright run of the trunk keeps this far from a supply strap's edge: the stacks' pads are
# 1.93 um wide under a 2.2 um strap, and the wire, its spacing and the choice of output finger
# take 1.1 um
set clock_strap_clearance 1.2
# Half the delay of one delay buffer at the slow corner
set clock_band_tolerance 0.06
set trunk_stub_length  3.0
set clock_gate_buffer  sg13g2_buf_4
# A gate whose tree starts further away than this gets its drive buffer too
set clock_gate_reach   50
set clock_fanout       8
# The trees below the merge's gates span its 0.8 mm fence, and their upper nets came to 0.249 pF
# extracted. Buffers no further apart than this keep them under the 0.24 pF limit.
set clock_gate_tree_distance 300
# The tap's tree across the band: without a limit its 0.7 mm branches needed repeaters after
# routing, four in a row on one, and at 300 um its free registers came 16 levels deep
set clock_band_tree_distance 600
set clock_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cap_derate   0.06
set clock_setup_margin 0.05
set clock_hold_margin  0.1
# The partitions' inputs see this hold uncertainty while the flow repairs, against the step
# from global routes to extraction
set macro_hold_uncertainty 0.1
set hold_cells         {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Routing
# Global-route capacity kept back by layer. The band's units sit at 60% under their fences,
# and every bus into a partition crosses the channel along its north edge.
set route_adjustments {Metal2 0.5 Metal3 0.3 Metal4-Metal5 0.1}
proc route_region_adjustments {} {
  return {}
}
proc route_blockages {} {
  return {}
}
set route_congestion_iterations 100
set route_setup_margin          0.1
# Added to the scan inputs' functional budget while the flow repairs
set flow_scan_margin            0.4
set route_hold_margin           0.1
set route_limit_margin          20
# A clock net above this, extracted, is split: the limit is 0.24 pF, and the tree builder's nets
# came to 0.245 and 0.254 pF
set clock_split_capacitance     0.225
set clock_split_halfway         1
set antenna_diode               sg13g2_antennanp
# The change's new repair buffers are timed on estimated wires until they are routed, and one
# path repaired to 0.05 ns on sign-off's parasitics ended 0.001 ns short, so setup is repaired
# to 0.1 ns here as in the partition
set eco_setup_margin            0.10
set eco_hold_margin             0.05
# The clock check allows 0.7 ns of skew through both levels, and the partitions' registers
# arrive inside the band's spread, so the band's registers are held to 0.6 ns
set eco_clock_spread            0.6
# Ports that case analysis holds in every mode, let free for the change's limit repair
set eco_free_ports              {scan_en scan_mode}
set route_bottom_layer          Metal1
set route_top_layer             Metal5
set antenna_margin              30
set fill_cells                  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
