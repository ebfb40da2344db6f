# Link partition floorplan: macro column on the west, side lane on the east

# Die, rows and tracks
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macro column, south to north, each set against the west edge of the core
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set stack_height [expr {8 * $macro_halo}]
foreach {pattern orientation} $macro_stack {
  set stack_height [expr {$stack_height + [[[flow_find_macro $pattern] getMaster] getHeight] / 1000.0}]
}
set bands [dict map {band share} $band_shares {
  expr {floor($share * ($core_height - $stack_height) / $row_height) * $row_height}
}]
set gaps [list [expr {[dict get $bands link] + $macro_halo}] [expr {[dict get $bands tx] + 2 * $macro_halo}] \
               [expr {2 * $macro_halo}] [expr {[dict get $bands rx] + 2 * $macro_halo}]]
set y $core_y
foreach {pattern orientation} $macro_stack gap $gaps {
  set inst [flow_find_macro $pattern]
  set y [expr {$y + $gap}]
  place_macro -macro_name [$inst getName] -location [list $core_x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set y [expr {$y + [[$inst getMaster] getHeight] / 1000.0}]
}

# Keep-outs: no rows under the macros or their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach {pattern orientation} $macro_stack {
  flow_macro_keepout [flow_find_macro $pattern] $macro_halo
}

# Pins: link port on the south edge, clock at the north end of the lane, all else on the north edge
set lane_x [expr {[$core xMax] / 1000.0 - $lane_width / 2}]
place_pin -pin_name $clock_pin -layer $clock_pin_layer -location [list $lane_x $die_height] -pin_size $clock_pin_size -force_to_die_boundary

set link_ports [lmap port [get_ports $link_pins] {get_name $port}]
set north_ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ni $link_ports && $name ne $clock_pin} {
    lappend north_ports $name
  }
}
set_io_pin_constraint -pin_names $link_ports -region bottom:*
set_io_pin_constraint -pin_names $north_ports -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.96

# Unit fences in the bands between the macro halos, west of the lane. The registers that face
# the top's pins leave their units for the top-interface band, which also holds the
# partition's own logic, so every top port is within reach of its register.
set fence_x1 [expr {$core_x + 702.83 + $macro_halo}]
set tx_high [[flow_find_macro u_tx_buffer.u_ram_high] getBBox]
set tx_low  [[flow_find_macro u_tx_buffer.u_ram_low] getBBox]
set rx_high [[flow_find_macro u_rx_buffer.u_ram_high] getBBox]
set rx_low  [[flow_find_macro u_rx_buffer.u_ram_low] getBBox]
set fence_boxes [dict create \
  link [list $core_x $core_y $fence_x1 [expr {[$tx_high yMin] / 1000.0 - $macro_halo}]] \
  tx   [list $core_x [expr {[$tx_high yMax] / 1000.0 + $macro_halo}] $fence_x1 [expr {[$tx_low yMin] / 1000.0 - $macro_halo}]] \
  rx   [list $core_x [expr {[$rx_high yMax] / 1000.0 + $macro_halo}] $fence_x1 [expr {[$rx_low yMin] / 1000.0 - $macro_halo}]] \
  top  [list $core_x [expr {[$rx_low yMax] / 1000.0 + $macro_halo}] $fence_x1 [expr {$core_y + $core_height}]]]

# The test pins are left out, because scan_en reaches every clock gate, and a gate belongs
# beside the registers that it clocks.
set interface [flow_port_registers [lsearch -all -inline -not -regexp $north_ports {^(VDD|VSS|scan_en|scan_mode)$}]]
set fenced [dict create]
dict for {band units} $band_units {
  set cells {}
  foreach inst [flow_unit_cells $units] {
    if {![dict exists $interface $inst]} {
      lappend cells $inst
      dict set fenced $inst 1
    }
  }
  flow_fence "band_$band" [dict get $fence_boxes $band] $cells
}
set top_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $fenced $inst]} {
    lappend top_cells $inst
  }
}
flow_fence band_top [dict get $fence_boxes top] $top_cells
