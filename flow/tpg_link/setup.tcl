# Link partition settings, by stage

# Floorplan
# Four partitions stand in a row across the 3,760 um die with three 30 um channels. Each is
# the transmit macro (702.83 um) wide plus a 200 um side lane on the east, so the die is
# 910.39 um wide and the row takes 3,731.56 um. The lane holds the clock trunk and the
# vertical buses between the bands.
set lane_width   200.0
set core_margin  3.78
set row_height   3.78
set site_width   0.48
set core_width   [expr {702.83 + $lane_width}]
set macro_halo   10.0

# The height is what the top's 5:3 outline leaves: 2,256 um less the top's margins (7.56 um),
# port strip (30), halo (2) and band (317.28) is 1,899.2 um, and the core takes the whole
# rows of that, 500 (1,890 um).
set core_height  [expr {500 * $row_height}]
set die_width    [expr {$core_width + 2 * $core_margin}]
set die_height   [expr {$core_height + 2 * $core_margin}]

# The placed partition holds 443,352 um2 of cells (20,439 after scan and repair, with
# DESC_DEPTH at 44 and three heads) and 493,834 um2 of macros, 54.9% of its core. That is
# the partition's own figure and reads higher than the 52% over the whole die, where the
# strip, channels and band are emptier.
set cell_area_estimate  443352.0
set macro_area          493834.0
set flat_utilization    [expr {100.0 * ($cell_area_estimate + $macro_area) / ($core_width * $core_height)}]

# Bands between the macros, as shares of the height that the macros and halos leave.
# They follow the register area of the units that each band holds at the first synthesis:
# descriptors, write assembly and read port in the receive channel (62%), the transmit
# write port and framer in the transmit channel (23%), decode, CRC check and credit in the
# link band (9%), with some of each moved to the top-interface band for the registers
# that face the top's pins.
set band_shares {link 0.12 tx 0.21 rx 0.52 top 0.15}

# Units fenced into the bands. The partition's own logic takes the top-interface band.
set band_units {
  link {u_rx_decode u_rx_crc u_credit u_beat_credit}
  tx   {u_tx_write u_tx_frame}
  rx   {u_desc u_rx_write u_rx_read}
}

# Macros, south to north: instance, orientation (signal pins on the south edge in R0)
set macro_stack {
  u_tx_buffer.u_ram_high MX
  u_tx_buffer.u_ram_low  R0
  u_rx_buffer.u_ram_high MX
  u_rx_buffer.u_ram_low  R0
}

# Pins
set link_pins  {link_rx_* link_tx_data* link_tx_ctrl* link_tx_valid link_tx_ready}
set clock_pin  core_clk
set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3

# The clock pin is on the trunk's layer at the trunk's width, so the top's trunk meets it on Metal4
set clock_pin_layer Metal4
set clock_pin_size  {0.4 4.0}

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
set top_strap_width     2.2
set top_strap_pitch     50.4
set top_strap_offset    25.2
set macro_strap_width   2.0
set macro_strap_pitch   20.16
set macro_strap_offset  5.04
set macro_grid_halo     4.0

# Scan
set scan_enable       scan_en
set scan_domains      {{core_clk {0 1 2 3}}}
set scan_band         37.8
set scan_last_excluded {*sync*.stage1*}

# Placement and repair
set place_density      0.62
set tree_buffer        sg13g2_buf_8
set tree_fanout        8
set tree_minimum_loads 64

# Checks of the placed partition
set flat_utilization_tolerance 2.0
set keepout_halo               $macro_halo
set macro_orientations         $macro_stack
set pin_sides [list \
  bottom $link_pins [list 0 $die_width] \
  top    $clock_pin [list [expr {$die_width - $core_margin - $lane_width}] $die_width] \
  top    *          [list 0 $die_width]]
set max_signal_layer           Metal5
set supply_pin_layer           TopMetal1

# Clock tree
# The trunk halves each carry about 900 um of Metal4 at twice its width, about 0.19 pF, under
# the 0.24 pF limit. Each tap drives its band's branch across the band on Metal5.
set clock_trunk_buffer sg13g2_buf_16
set clock_tap_buffer   sg13g2_buf_8
set clock_delay_buffer sg13g2_buf_2
set clock_trunk_nets   {core_clk clock_trunk_* clock_branch_*}
# Nets drawn as wires before routing, from the clock pin to the first branch
set clock_drawn_nets   {core_clk clock_trunk_*}
set clock_tap_cells    {^clock_tap_[a-z]+[0-9]*$}
# Delay buffers that every tap gets first, about 0.1 ns each at the slow corner
set clock_tap_delays   6
# Half the delay of one delay buffer at the slow corner
set clock_band_tolerance 0.06
set trunk_stub_length  3.0
set clock_gate_buffer  sg13g2_buf_4
set clock_lift_capacitance 0.2
set clock_root_offset  2.0
set clock_fanout       8
set clock_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cap_derate   0.06
set clock_setup_margin 0.05
set clock_hold_margin  0.1
# The SRAM inputs lost 0.07 ns of hold from the global routes to extraction, so while the flow
# repairs they see this uncertainty in place of the constraints' 0.05 ns
set macro_hold_uncertainty 0.15
set hold_cells         {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Routing
# Global-route capacity kept back by layer. Every net between the bands runs up the side lane,
# the only way past the macros, and some 640 of them pass the low receive macro, where the
# lane has about 900 vertical tracks. The lane has few cells, so it keeps nearly all of
# Metal2 and Metal4, and only the bands west of it hold back the share of Metal2 that their
# pins need.
set route_adjustments {Metal2 0.05 Metal3 0.1 Metal4-Metal5 0.0}
# The bands' share ends a global-route cell (7.2 um) short of the east edge of the narrower
# receive macros, so that the cell column beside them belongs wholly to the lane.
proc route_region_adjustments {} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [expr {[$core xMin] / 1000.0}]
  set y0 [expr {[$core yMin] / 1000.0}]
  set x1 [expr {[[[flow_find_macro u_rx_buffer.u_ram_low] getBBox] xMax] / 1000.0 - 7.2}]
  set y1 [expr {[$core yMax] / 1000.0}]
  return [list [list $x0 $y0 $x1 $y1] Metal2 0.6]
}

# The strip between the macros and the west edge of the die is 3.8 um wide. Global routing
# took it as a way past the macros and put 15 nets on its 8 tracks, so signal layers are
# blocked there beside each macro.
proc route_blockages {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [[$block getDieArea] xMin] [expr {[$box yMin] - round($::macro_halo * 1000)}] [$box xMin] [expr {[$box yMax] + round($::macro_halo * 1000)}]]
    }
  }
  return $boxes
}
set route_congestion_iterations 100
set route_setup_margin          0.1
set route_hold_margin           0.1
# Sign-off's slow corner with its largest RC read slews and loads up to 5% above the flow's extraction
set route_limit_margin          20
# A clock net above this, extracted, is split: the limit is 0.24 pF, and the tree builder's nets
# came to 0.245 and 0.254 pF
set clock_split_capacitance     0.225
set antenna_diode               sg13g2_antennanp
# Routing the repaired nets again took up to 0.1 ns from a path that the repair had left at
# 0.05 ns, so setup is repaired to 0.1 ns here
set eco_setup_margin            0.10
set eco_hold_margin             0.05
# Ports that case analysis holds in every mode, let free for the change's limit repair
set eco_free_ports              {scan_en scan_mode}
set route_bottom_layer          Metal1
set route_top_layer             Metal5
set antenna_margin              30
set fill_cells                  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
