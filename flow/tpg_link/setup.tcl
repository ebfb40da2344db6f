# Link partition settings, by stage

# Floorplan
# Four partitions stand in a row across the 3,600 um die with three 30 um channels. Each is
# the transmit macro (702.83 um) wide plus a 160 um side lane on the east, so the die is
# 870.39 um wide and the row takes 3,571.6 um. The lane holds the clock trunk and the
# vertical buses between the bands.
set lane_width   160.0
set core_margin  3.78
set row_height   3.78
set core_width   [expr {702.83 + $lane_width}]
set macro_halo   10.0

# The height is what the top's 5:3 outline leaves: 2,160 um less the top's margins (7.56 um),
# port strip (30), halo (2) and band (283.26) is 1,837.2 um, and the core takes the whole
# rows of that, 484 (1,829.52 um).
set core_height  [expr {484 * $row_height}]
set die_width    [expr {$core_width + 2 * $core_margin}]
set die_height   [expr {$core_height + 2 * $core_margin}]

# The placed partition holds 380,800 um2 of cells (17,137 after scan and repair) and
# 493,834 um2 of macros, 55.4% of its core. That is the partition's own figure and reads
# higher than the 52% over the whole die, where the strip, channels and band are emptier.
set cell_area_estimate  380800.0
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
  link {u_rx_decode u_rx_crc u_credit}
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

# Layers
set flow_signal_layers Metal2-Metal5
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
