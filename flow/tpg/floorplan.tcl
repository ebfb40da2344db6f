# Port group floorplan: partitions along the south edge, units in the top band

# Die, rows and tracks
set partition_master [[ord::get_db] findMaster tpg_link]
set partition_width  [expr {[$partition_master getWidth] / 1000.0}]
set partition_height [expr {[$partition_master getHeight] / 1000.0}]
set die_height [expr {2 * $core_margin + $port_strip + $partition_height + $partition_halo + $top_band}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]

# Partitions, link 0 at the west, centred over the port strip
set row_width [expr {[llength $partitions] * $partition_width + ([llength $partitions] - 1) * $partition_gap}]
set x [expr {round(($core_x0 + $core_x1 - $row_width) / 2 / 0.48) * 0.48}]
set y [expr {$core_y0 + $port_strip}]
set partition_x {}
foreach name $partitions {
  set inst [flow_find_macro $name]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend partition_x $x
  set x [expr {$x + $partition_width + $partition_gap}]
}

# Keep-outs: no rows under the partitions
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
foreach name $partitions {
  flow_macro_keepout [flow_find_macro $name] $partition_halo
}

# The 8 um of rows left beside the outer partitions are removed, because no grid strap
# reaches them and their rails cannot be joined
set row_x0 [expr {round(([lindex $partition_x 0] - $partition_halo) * 1000)}]
set row_x1 [expr {round(([lindex $partition_x end] + $partition_width + $partition_halo) * 1000)}]
set row_y1 [expr {round(($y + $partition_height + $partition_halo) * 1000)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($y * 1000) && [$box yMax] <= $row_y1 && ([$box xMax] <= $row_x0 || [$box xMin] >= $row_x1)} {
    odb::dbRow_destroy $row
  }
}

# Strip and channels keep only port buffers and repeaters
set strip_top [expr {$core_y0 + $port_strip}]
create_blockage -soft -region [list $core_x0 $core_y0 $core_x1 $strip_top]
foreach x [lrange $partition_x 1 end] {
  create_blockage -soft -region [list [expr {$x - $partition_gap}] $strip_top $x [expr {$strip_top + $partition_height}]]
}

# Unit fences in the top band, each as wide as its cells need at the fence density
set band_y0 [expr {$y + $partition_height + $partition_halo + $guide_corridor}]
set band_height [expr {$core_y1 - $band_y0}]
set centre_cells [flow_unit_cells [dict get $unit_guides centre]]
set west_cells [flow_unit_cells [dict get $unit_guides west]]
set centre_width [expr {[flow_cell_area $centre_cells] / $guide_density / $band_height}]
set west_width [expr {[flow_cell_area $west_cells] / $guide_density / $band_height}]
set centre_x0 [expr {($core_x0 + $core_x1 - $centre_width) / 2}]
flow_fence guide_centre [list $centre_x0 $band_y0 [expr {$centre_x0 + $centre_width}] $core_y1] $centre_cells
flow_fence guide_west [list $core_x0 $band_y0 [expr {$core_x0 + $west_width}] $core_y1] $west_cells

# Pins: each link's ports under its partition, streams and clock at the north centre, APB and scan on the west
foreach name $partitions px $partition_x {
  set link [string range $name 2 end]
  set ports [lmap port [get_ports ${link}_*] {get_name $port}]
  set_io_pin_constraint -pin_names $ports -region bottom:$px-[expr {$px + $partition_width}]
}
# The clock pin stands over the middle of the partitions' clock pins, where the H tree starts
set partition_clock_x [expr {[[[$partition_master findMTerm $clock_pin] getBBox] xCenter] / 1000.0}]
set tree_centre [expr {([lindex $partition_x 0] + [lindex $partition_x end]) / 2 + $partition_clock_x}]
place_pin -pin_name $clock_pin -layer $clock_pin_layer -pin_size $clock_pin_size -location [list $tree_centre $die_height] -force_to_die_boundary
set north_ports [lsearch -all -inline -not -exact [lmap port [get_ports $north_pins] {get_name $port}] $clock_pin]
set_io_pin_constraint -pin_names $north_ports -region top:[expr {($die_width - $north_pin_span) / 2}]-[expr {($die_width + $north_pin_span) / 2}]
# The west pins stay beside the band, because the 14 um between partition 0 and the west
# edge cannot carry them up to the APB and register units.
set_io_pin_constraint -pin_names [lmap port [get_ports $west_pins] {get_name $port}] -region left:$band_y0-$core_y1
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.96
