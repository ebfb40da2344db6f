# Partition clock: a trunk down the side lane, a tap in each band, leaves by the tree builder

# Wiring rule of the trunk and its branches
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

# Bands between the macros, south to north, as y ranges in um
set block [ord::get_db_block]
set core [$block getCoreArea]
set tx_high [[flow_find_macro u_tx_buffer.u_ram_high] getBBox]
set tx_low  [[flow_find_macro u_tx_buffer.u_ram_low] getBBox]
set rx_high [[flow_find_macro u_rx_buffer.u_ram_high] getBBox]
set rx_low  [[flow_find_macro u_rx_buffer.u_ram_low] getBBox]
set bands [dict create \
  link [list [expr {[$core yMin] / 1000.0}] [expr {[$tx_high yMin] / 1000.0}]] \
  tx   [list [expr {[$tx_high yMax] / 1000.0}] [expr {[$tx_low yMin] / 1000.0}]] \
  rx   [list [expr {[$rx_high yMax] / 1000.0}] [expr {[$rx_low yMin] / 1000.0}]] \
  top  [list [expr {[$rx_low yMax] / 1000.0}] [expr {[$core yMax] / 1000.0}]]]

# Clock gates whose registers lie in several bands are copied, one for each band, so that no
# tree below a gate runs round a macro through the lane. A register goes to the band nearest
# to it, and cells in the lane beside a macro to the nearer of the two bands around it.
proc nearest_band {bands y} {
  set best ""
  foreach {band range} $bands {
    lassign $range low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $band
      set best_distance $distance
    }
  }
  return $best
}

# Each gate then sits at the middle of the registers that it clocks, so that its single drive
# strength reaches the first buffer of its tree over a short wire.
proc centre_on_loads {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
      incr count
    }
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set copies 0
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set inst [$block findInst [get_full_name $gate]]
  set gated [[$inst findITerm GCLK] getNet]
  set by_band [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend by_band [nearest_band $bands [expr {[[[$iterm getInst] getBBox] yCenter] / 1000.0}]] $iterm
    }
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 [dict map {band loads} $by_band {llength $loads}]]
  foreach {band count} [lrange $ranked 2 end] {
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$band"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_$band"]
    [$copy findITerm GCLK] connect $net
    foreach iterm [dict get $by_band $band] {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setPlacementStatus PLACED
    centre_on_loads $copy
    incr copies
  }
  centre_on_loads $inst
}
global_connect
puts "clock: $copies clock gates copied into the bands of their registers"

# Loads of the clock port, by band
set port_net [[$block findBTerm $clock_pin] getNet]
set band_loads [dict create]
set band_sum_y [dict create]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set y [expr {[[$inst getBBox] yCenter] / 1000.0}]
  set band [nearest_band $bands $y]
  dict lappend band_loads $band [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set sum [expr {[dict exists $band_sum_y $band] ? [dict get $band_sum_y $band] : 0.0}]
  dict set band_sum_y $band [expr {$sum + $y}]
}

# Trunk: the root buffer under the pin drives the north half of the lane, and a repeater at
# the middle of the lane drives the south half, so each half stays under the capacitance
# limit. Each buffer on the trunk stands with its input pin right under the wire that feeds
# it, so that the wire reaches the pin by vias alone.
proc pin_centre {master pin} {
  set box [[[[ord::get_db] findMaster $master] findMTerm $pin] getBBox]
  return [expr {[$box xCenter] / 1000.0}]
}
set row_x [expr {[lindex [[lindex [$block getRows] 0] getOrigin] 0] / 1000.0}]
set row_y [expr {[$core yMin] / 1000.0}]
proc on_wire {wire_x master y} {
  set x [expr {$wire_x - [pin_centre $master A] - $::row_x}]
  return [list [expr {$::row_x + round($x / $::site_width) * $::site_width}] \
               [expr {$::row_y + round(($y - $::row_y) / $::row_height) * $::row_height}]]
}
proc output_x {location master} {
  return [expr {[lindex $location 0] + [pin_centre $master X]}]
}
lassign [[$block findBTerm $clock_pin] getFirstPinLocation] found pin_x
set pin_x [expr {$pin_x / 1000.0}]

# Once legal, they are held there against later legalizing
proc hold_on_trunk {cells} {
  foreach cell $cells {
    [[ord::get_db_block] findInst [get_full_name $cell]] setPlacementStatus FIRM
  }
}
set root_y [expr {[$core yMax] / 1000.0 - $clock_root_offset}]
set tap_y [dict create]
dict for {band loads} $band_loads {
  lassign [dict get $bands $band] low high
  set mean [expr {[dict get $band_sum_y $band] / [llength $loads]}]
  dict set tap_y $band [expr {min(max($mean, $low), $high)}]
}
set repeater_y [expr {($root_y + [dict get $tap_y link]) / 2}]

set root_at [on_wire $pin_x $clock_trunk_buffer $root_y]
set north_x [output_x $root_at $clock_trunk_buffer]
set repeater_at [on_wire $north_x $clock_trunk_buffer $repeater_y]
set south_x [output_x $repeater_at $clock_trunk_buffer]
set wire_x [dict create top $north_x rx $north_x tx $south_x link $south_x]

set root [insert_buffer -net $clock_pin -buffer_cell $clock_trunk_buffer -location $root_at \
  -buffer_name clock_root -net_name clock_trunk_north]
set south_loads [concat [dict get $band_loads tx] [dict get $band_loads link]]
set repeater [insert_buffer -load_pins $south_loads -buffer_cell $clock_trunk_buffer \
  -location $repeater_at -buffer_name clock_repeater -net_name clock_trunk_south]

# Taps: one buffer on the trunk for each band, whose net is the band's branch
set taps [dict create]
foreach band {top rx tx link} {
  dict set taps $band [insert_buffer -load_pins [dict get $band_loads $band] -buffer_cell $clock_tap_buffer \
    -location [on_wire [dict get $wire_x $band] $clock_tap_buffer [dict get $tap_y $band]] \
    -buffer_name clock_tap_$band -net_name clock_branch_$band]
}
detailed_placement
hold_on_trunk [concat [list $root $repeater] [dict values $taps]]

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}
set trunk_nets [list [get_nets $clock_pin] [output_net $root] [output_net $repeater]]
set branch_nets [lmap band {top rx tx link} {output_net [dict get $taps $band]}]
foreach net [concat $trunk_nets $branch_nets] {
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}

# Leaves, in passes: first a tree below each clock gate, from the gates that drive no other
# gate outwards, then one below each tap. Each pass sees through the gates below it to their
# registers and balances gated and free registers. Built in one pass, the gates that feed
# other gates (the descriptor entries behind the unit's gate) left 1.03 ns of skew. Gates' nets
# must be named, or they keep all their registers on one net. The tree builder takes neither
# the library's fanout limit nor the grade's capacitance limit unless told: the fanout is set
# for the session, and the capacitance is a share of the largest buffer's own limit.
#
# A gate has a single drive strength. Where its tree starts with several buffers spread over
# its registers, a buffer at the gate takes their load: without it the routed edge at them
# reached 0.49 ns, over the clock's 0.4 ns.
#
# A gate that clocks inner gates as well has its registers and its inner gates behind a buffer
# each, and the earlier group gets delay buffers ahead of its buffer until the two meet.
set_max_fanout $clock_fanout [current_design]
set gate_registers {}
foreach gates [flow_gate_levels [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]] {
  set pairs [flow_split_gate_registers $gates $clock_gate_buffer]
  clock_tree_synthesis -clk_nets [concat [lmap gate $gates {output_net $gate}] [lmap buffer [concat {*}$pairs] {output_net $buffer}]] \
    -sink_clustering_size $clock_fanout -buf_list $clock_buffers -sink_buffer_max_cap_derate $clock_cap_derate -apply_ndr none \
    {*}$::env(FLOW_CTS_OPTIONS)
  set ::clock_tree_built 1
  flow_read_modes
  estimate_parasitics -placement
  foreach gate $gates {
    set net [output_net $gate]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 1} {
      set box [[$block findInst [get_full_name $gate]] getBBox]
      insert_buffer -net [get_full_name $net] -buffer_cell $clock_gate_buffer \
        -location [list [expr {[$box xMax] / 1000.0}] [expr {[$box yMin] / 1000.0}]] -buffer_name clock_gate_drive -net_name clock_gate_drive
    }
  }
  estimate_parasitics -placement
  lappend gate_registers {*}[flow_balance_gate_registers $pairs $clock_delay_buffer $clock_band_tolerance]
}

clock_tree_synthesis -clk_nets $branch_nets -sink_clustering_size $clock_fanout -buf_list $clock_buffers \
  -sink_buffer_max_cap_derate $clock_cap_derate -apply_ndr none {*}$::env(FLOW_CTS_OPTIONS)

# Macro clock pins each get a leaf buffer of their own. Each pin moves one level up its tree
# in place of that buffer, so the macros are clocked a buffer ahead of their registers: the
# read data then reaches its capture registers with more of the cycle, and hold into the
# macro inputs needs less padding. A pin stays where its wire would take the net above it
# near the capacitance limit.
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach inst $macros {
  foreach pin_name {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin_name]
    set leaf [$iterm getNet]
    set buffer [[$leaf getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [llength [$leaf getITerms]] != 2} {
      continue
    }
    set parent [[$buffer findITerm A] getNet]
    if {[llength [$parent getITerms]] > $clock_fanout} {
      continue
    }
    $iterm disconnect
    $iterm connect $parent
    estimate_parasitics -placement
    set load [get_property [get_nets [$parent getName]] capacitance]
    if {$load > $clock_lift_capacitance} {
      $iterm disconnect
      $iterm connect $leaf
      puts [format "clock: %s/%s stays on its leaf (%.3f pF above)" [$inst getName] $pin_name $load]
    } else {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf
      puts [format "clock: %s/%s moves up a level (%.3f pF)" [$inst getName] $pin_name $load]
    }
  }
}
detailed_placement

# Bands against each other: each band's tree is as deep as its registers need, so the
# earlier bands get buffers ahead of their tap. Every tap first gets a chain of its own, so
# that the routed layout can be evened out again by adding to these chains alone, without
# touching the trunk, and so that the partition's registers meet the top's band, whose tree
# spans the die.
set delay_cells [flow_balance_taps [lmap band {top rx tx link} {$block findInst [get_full_name [dict get $taps $band]]}] \
  $clock_delay_buffer $clock_tap_delays $clock_band_tolerance {estimate_parasitics -placement}]
detailed_placement
hold_on_trunk $delay_cells

# The trunk and the branches keep their cells
set_dont_touch [concat [list $root $repeater] [dict values $taps] $delay_cells $gate_registers]
set_dont_touch [concat $trunk_nets $branch_nets]
