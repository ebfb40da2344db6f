# Top clock: an H tree from the north centre to the partitions' clock pins, through their
# root-level gates where the RTL has them, and a tap for the band's registers, delayed until
# they meet the partitions' own leaves

# Wiring rule of the tree from the root to each partition's clock pin
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

set block [ord::get_db_block]
set core [$block getCoreArea]
# Sites count from the westmost row's origin, since the rows beside the partitions were cut from
# those that span the core
set row_x [expr {[tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 0}]] / 1000.0}]
set row_y [expr {[$core yMin] / 1000.0}]

proc pin_offset {master pin} {
  set box [[[[ord::get_db] findMaster $master] findMTerm $pin] getBBox]
  return [expr {[$box xCenter] / 1000.0}]
}

# A cell at x, y with its input pin at x, on the nearest site and in the row at or below y.
# The trunk's cells are held before the other cells are legalized, so each must stand in a row.
proc on_wire {x master y {pin A}} {
  set x [expr {$x - [pin_offset $master $pin] - $::row_x}]
  return [list [expr {$::row_x + round($x / $::site_width) * $::site_width}] \
               [expr {$::row_y + floor(($y - $::row_y) / $::row_height) * $::row_height}]]
}

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# Each cell takes its row's orientation, since it is held before the legalizer could give it one
proc hold_on_trunk {cells} {
  foreach cell $cells {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    lassign [$inst getLocation] x y
    foreach row [[ord::get_db_block] getRows] {
      if {[lindex [$row getOrigin] 1] == $y} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        break
      }
    }
    $inst setPlacementStatus FIRM
  }
}

# Root-level gates, found by query: the gate in front of each partition's clock pin, if any.
# Buffers that placement left between a gate and its pin go, since the arm takes their place.
set port_net [[$block findBTerm $clock_pin] getNet]
set root_gates {}
set pins {}
set leaf_x {}
foreach name $partitions {
  set partition [flow_find_macro $name]
  set pin [$partition findITerm $clock_pin]
  lappend pins [get_pins [flow_pin_name $pin]]
  lappend leaf_x [expr {[lindex [$pin getAvgXY] 1] / 1000.0}]
  set driver [[$pin getNet] getFirstOutput]
  set between {}
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend between [get_cells [[$driver getInst] getName]]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL" && [string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]} {
    lappend root_gates [$driver getInst]
    if {[llength $between]} {
      remove_buffers {*}$between
    }
  }
}
if {[llength $root_gates] && [llength $root_gates] != [llength $partitions]} {
  error "clock: [llength $root_gates] of [llength $partitions] partitions have a root-level gate"
}
set root_gate_names [lmap gate $root_gates {$gate getName}]
set top_loads {}
foreach iterm [$port_net getITerms] {
  set pin [get_pins [flow_pin_name $iterm]]
  if {$pin ni $pins && [[$iterm getInst] getName] ni $root_gate_names} {
    lappend top_loads $pin
  }
}
puts "clock: [llength $partitions] partition leaves, [llength $root_gates] root-level gates, [llength $top_loads] loads in the top"

# Root under the die pin, and the H tree's level in the channel along the partitions' north edges
lassign [[$block findBTerm $clock_pin] getFirstPinLocation] found root_x
set root_x [expr {$root_x / 1000.0}]
set root_y [expr {[$core yMax] / 1000.0 - $clock_root_offset}]
set partition_top [expr {[[[flow_find_macro [lindex $partitions 0]] getBBox] yMax] / 1000.0}]
set tree_y [expr {$partition_top + $partition_halo + $clock_tree_offset}]

set root [insert_buffer -net $clock_pin -buffer_cell $clock_trunk_buffer -location [on_wire $root_x $clock_trunk_buffer $root_y] \
  -buffer_name clock_root -net_name clock_trunk_root]
proc arm_inputs {arms} {
  return [lmap arm $arms {get_pins [get_full_name $arm]/A}]
}

if {![llength $root_gates]} {
  # Second level: midway between each pair of partitions, one buffer for each partition drives
  # its 470 um arm. One arm buffer for both came to 0.253 pF extracted, over the 0.24 pF limit.
  # The two stand one above the other with their inputs under the run that feeds them.
  set arms {}
  foreach index {0 1 2 3} {
    set pair [expr {$index / 2}]
    set middle [expr {([lindex $leaf_x [expr {2 * $pair}]] + [lindex $leaf_x [expr {2 * $pair + 1}]]) / 2}]
    lappend arms [insert_buffer -load_pins [list [lindex $pins $index]] -buffer_cell $clock_trunk_buffer \
      -location [on_wire $middle $clock_trunk_buffer [expr {$tree_y + ($index % 2) * $row_height}]] \
      -buffer_name clock_arm_$index -net_name clock_trunk_arm_$index]
  }

  # First level: two buffers under the root, one for each half, so that each drives one 940 um
  # run. They stand one above the other with their inputs under the run from the root.
  set half_west [insert_buffer -load_pins [arm_inputs [lrange $arms 0 1]] -buffer_cell $clock_trunk_buffer \
    -location [on_wire $root_x $clock_trunk_buffer $tree_y] -buffer_name clock_half_west -net_name clock_trunk_half_west]
  set half_east [insert_buffer -load_pins [arm_inputs [lrange $arms 2 3]] -buffer_cell $clock_trunk_buffer \
    -location [on_wire $root_x $clock_trunk_buffer [expr {$tree_y + $row_height}]] -buffer_name clock_half_east -net_name clock_trunk_half_east]
  set tree_cells [concat [list $root $half_west $half_east] $arms]
} else {
  # Each partition's arm starts at its gate, in the row under the root: the gate drives a
  # buffer beside it, which drives the drop to the tree's level, where a buffer under it drives
  # the run to the pair's middle, and a buffer there the last 470 um to the pin. The four arms
  # are alike, so they add the same delay. The gates stand 30 um apart so that the drops keep
  # apart, and the arms of a pair stand 30 um apart in rows of their own, so that no run
  # passes over another's pin. A run that leaves a buffer eastwards starts in another row than
  # the run that feeds it, since its input pin lies at the cell's east end.
  #
  # The gate's output and the drop run upright across every rail, so each gate moves along its
  # row until both keep clear of the grid's upright straps, whose via stacks down to the rails
  # would block them.
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getDirection] eq "VERTICAL" && [$box getDY] > [$box getDX]} {
          lappend straps [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
        }
      }
    }
  }
  proc clear_of_straps {straps margin args} {
    foreach x $args {
      foreach strap $straps {
        if {$x > [lindex $strap 0] - $margin && $x < [lindex $strap 1] + $margin} {
          return 0
        }
      }
    }
    return 1
  }
  set gate_y [expr {$root_y - $row_height}]
  set half_rows {0 2 3 2}
  set arm_rows {0 1 0 1}
  set tree_cells [list $root]
  foreach index {0 1 2 3} gate $root_gates pin $pins {
    set pair [expr {$index / 2}]
    set middle [expr {([lindex $leaf_x [expr {2 * $pair}]] + [lindex $leaf_x [expr {2 * $pair + 1}]]) / 2}]
    set master [[$gate getMaster] getName]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
      set gate_x [expr {$root_x + ($index - 1.5) * $clock_gate_pitch + $step * $site_width}]
      lassign [on_wire $gate_x $master $gate_y CLK] x y
      set gclk_x [expr {$x + [pin_offset $master GCLK]}]
      set drive_at [on_wire $gclk_x $clock_trunk_buffer [expr {$gate_y - $row_height}]]
      set drop_x [expr {[lindex $drive_at 0] + [pin_offset $clock_trunk_buffer X]}]
      if {[clear_of_straps $straps $clock_strap_clearance $gclk_x $drop_x]} {
        break
      }
    }
    $gate setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    set arm [insert_buffer -load_pins [list $pin] -buffer_cell $clock_trunk_buffer \
      -location [on_wire [expr {$middle + ($index % 2 ? 0.5 : -0.5) * $clock_gate_pitch}] $clock_trunk_buffer \
        [expr {$tree_y + [lindex $arm_rows $index] * $row_height}]] \
      -buffer_name clock_arm_$index -net_name clock_trunk_arm_$index]
    set half [insert_buffer -load_pins [arm_inputs [list $arm]] -buffer_cell $clock_trunk_buffer \
      -location [on_wire $drop_x $clock_trunk_buffer [expr {$tree_y + [lindex $half_rows $index] * $row_height}]] \
      -buffer_name clock_half_$index -net_name clock_trunk_half_$index]
    set drive [insert_buffer -load_pins [arm_inputs [list $half]] -buffer_cell $clock_trunk_buffer -location $drive_at \
      -buffer_name clock_drop_$index -net_name clock_trunk_drop_$index]
    lappend tree_cells [get_cells [$gate getName]] $drive $half $arm
  }
}

# The band's registers hang on a tap of their own in the middle of the band
set band_y [expr {($tree_y + [$core yMax] / 1000.0) / 2}]
set tap [insert_buffer -load_pins $top_loads -buffer_cell $clock_tap_buffer \
  -location [on_wire $root_x $clock_tap_buffer $band_y] -buffer_name clock_tap_band -net_name clock_branch_band]
set trunk_cells [concat $tree_cells [list $tap]]
hold_on_trunk $trunk_cells
detailed_placement

# Every net from the port to the partition pins keeps the rule, the root-level gates' own too
set trunk_nets [lmap name [flow_trunk_nets {}] {get_nets $name}]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}

# Leaves of the band, as in the partition: first a tree below each clock gate, then one below
# the tap, which sees through the gates to their registers. Each gate first moves to the middle
# of its registers, because its single drive strength reached a tree buffer 0.4 mm away with
# an edge of 0.413 ns, over the clock's 0.4 ns.
set_max_fanout $clock_fanout [current_design]
set gated_nets {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set net [output_net $gate]
  if {[get_full_name $gate] ni $root_gate_names} {
    lappend gated_nets $net
    set inst [$block findInst [get_full_name $gate]]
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
}
detailed_placement

# Trees below the gates from the innermost gates outwards, as in the partition, each gate with
# a buffer of its own where its tree starts with several. The merge's and the distributor's
# gates clock inner gates too, and their registers and inner gates are split and balanced as in
# the partition.
set band_gates [lmap net $gated_nets {get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]}]
set gate_registers {}
foreach gates [flow_gate_levels $band_gates] {
  set pairs [flow_split_gate_registers $gates $clock_gate_buffer]
  clock_tree_synthesis -clk_nets [concat [lmap gate $gates {output_net $gate}] [lmap buffer [concat {*}$pairs] {output_net $buffer}]] \
    -sink_clustering_size $clock_fanout -buf_list $clock_buffers -sink_buffer_max_cap_derate $clock_cap_derate -apply_ndr none \
    -distance_between_buffers $clock_gate_tree_distance {*}$::env(FLOW_CTS_OPTIONS)
  set ::clock_tree_built 1
  flow_read_modes
  estimate_parasitics -placement
  foreach gate $gates {
    set net [output_net $gate]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set box [[$block findInst [get_full_name $gate]] getBBox]
    set reach 0
    foreach load $loads {
      set load_box [[$block findInst [get_full_name [get_cells -of_objects $load]]] getBBox]
      set reach [expr {max($reach, abs([$load_box xCenter] - [$box xCenter]) + abs([$load_box yCenter] - [$box yCenter]))}]
    }
    # A gate whose registers span the band (the skew unit's) has its one tree buffer 0.2 mm
    # away, which its single drive strength reached with an edge of 0.407 ns
    if {[llength $loads] > 1 || $reach > $clock_gate_reach * 1000} {
      insert_buffer -net [get_full_name $net] -buffer_cell $clock_gate_buffer \
        -location [list [expr {[$box xMax] / 1000.0}] [expr {[$box yMin] / 1000.0}]] -buffer_name clock_gate_drive -net_name clock_gate_drive
    }
  }
  estimate_parasitics -placement
  lappend gate_registers {*}[flow_balance_gate_registers $pairs $clock_delay_buffer $clock_band_tolerance]
}

set band_net [output_net $tap]
set band_branch [[$block findInst [get_full_name $tap]] findITerm X]
clock_tree_synthesis -clk_nets [list $band_net] -sink_clustering_size $clock_fanout -buf_list $clock_buffers \
  -sink_buffer_max_cap_derate $clock_cap_derate -apply_ndr none -distance_between_buffers $clock_band_tree_distance \
  {*}$::env(FLOW_CTS_OPTIONS)

# The tap's net runs to the first buffers of the tree across the band. Extracted it came to
# 0.343 pF, over the 0.24 pF limit, where the placement estimate read less, and with one buffer
# for each side of the tap each still drove 0.247 pF. Each side's loads are therefore split
# into the nearer and the farther half, and each half gets a buffer halfway to its loads.
lassign [[$band_branch getInst] getLocation] tap_x tap_y
set groups [dict create]
foreach pin [get_pins -of_objects $band_net -filter "direction == input"] {
  set x [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox] xCenter]
  dict lappend groups [expr {$x < $tap_x ? "west" : "east"}] [list $pin $x]
}
foreach side [dict keys $groups] {
  set ordered [lsort -integer -index 1 [dict get $groups $side]]
  if {$side eq "west"} {
    set ordered [lreverse $ordered]
  }
  set near_count [expr {([llength $ordered] + 1) / 2}]
  foreach part {near far} members [list [lrange $ordered 0 [expr {$near_count - 1}]] [lrange $ordered $near_count end]] {
    if {![llength $members]} {
      continue
    }
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    set middle [expr {($tap_x + $sum / [llength $members]) / 2000.0}]
    insert_buffer -load_pins [lmap member $members {lindex $member 0}] -buffer_cell $clock_tap_buffer \
      -location [on_wire $middle $clock_tap_buffer $band_y] -buffer_name clock_band_${side}_$part -net_name clock_band_${side}_$part
  }
}
estimate_parasitics -placement
puts [format "clock: band tap net split, %.3f pF" [get_property $band_net capacitance]]

# The APB clock gets a small tree with the default rules
clock_tree_synthesis -clk_nets [list [get_nets $apb_clock_pin]] -sink_clustering_size $clock_fanout -buf_list $clock_buffers \
  -sink_buffer_max_cap_derate $clock_cap_derate -apply_ndr none {*}$::env(FLOW_CTS_OPTIONS)
detailed_placement
hold_on_trunk $trunk_cells

# The tree builder takes each gate's clock pin as one sink, so the registers below the
# merge's and the distributor's gates came 0.4 ns ahead of the free ones. Delay buffers ahead
# of each outer gate bring the middle of its registers to the latest middle among the outer
# gates and the free registers of the band.
estimate_parasitics -placement
set outer_gates {}
set free_sinks {}
set nets [list $band_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "sg13g2_slgcp_1"} {
      lappend outer_gates $cell
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend nets [output_net $cell]
    } else {
      lappend free_sinks $pin
    }
  }
}
set free_times [lmap pin $free_sinks {get_property $pin arrival_max_rise}]
set middles [list [expr {([tcl::mathfunc::min {*}$free_times] + [tcl::mathfunc::max {*}$free_times]) / 2}]]
foreach gate $outer_gates {
  lappend middles [flow_arrival_middle [[[$block findInst [get_full_name $gate]] findITerm GCLK] getNet]]
}
set gate_target [tcl::mathfunc::max {*}$middles]
set gate_delays {}
foreach gate $outer_gates {
  set inst [$block findInst [get_full_name $gate]]
  set branch [[$inst findITerm GCLK] getNet]
  set gap [expr {$gate_target - [flow_arrival_middle $branch]}]
  set count 0
  while {$gap > $clock_band_tolerance} {
    set buffer [flow_add_ahead $inst $clock_delay_buffer CLK]
    estimate_parasitics -placement
    set next [expr {$gate_target - [flow_arrival_middle $branch]}]
    if {abs($next) >= $gap} {
      remove_buffers [list $buffer]
      estimate_parasitics -placement
      break
    }
    lappend gate_delays $buffer
    incr count
    set gap $next
  }
  puts [format "clock: %s registers centred at %.3f ns against %.3f ns after %d delay buffers" \
    [get_full_name $gate] [flow_arrival_middle $branch] $gate_target $count]
}
detailed_placement
hold_on_trunk $trunk_cells

# The band's registers are balanced against the partitions' registers, not their pins: the
# partition's routed tree adds the middle of its own leaves' arrivals behind each pin. Delay
# buffers ahead of the tap bring the middle of the band's arrivals to that time.
estimate_parasitics -placement
set block_middle [flow_block_clock_middle]
set pin_arrivals [lmap name $partitions {get_property [get_pins $name/$clock_pin] arrival_max_rise}]
set target [flow_block_clock_target $partitions]
set tap_inst [$block findInst [get_full_name $tap]]
set delay_cells [flow_balance_to_target $tap_inst $clock_delay_buffer $target $clock_band_tolerance {estimate_parasitics -placement}]
puts [format "clock: partition pins at %s ns, their leaves at +%.3f ns; band centred at %.3f ns against %.3f ns after %d delay buffers" \
  [join [lmap value $pin_arrivals {format %.3f $value}] " "] $block_middle [flow_arrival_middle [$band_branch getNet]] $target [llength $delay_cells]]
detailed_placement
hold_on_trunk $delay_cells

# The trunk keeps its cells and nets, and the gates their delay buffers
set_dont_touch [concat $trunk_cells $delay_cells $gate_delays $gate_registers]
set_dont_touch $trunk_nets
