# Repair on extracted wires, the changed nets routed again, then fill cells
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

set ::clock_tree_built 1
flow_open_scenes 12_droute
set block [ord::get_db_block]

# Where every cell stands and what each net joins before a repair, to find what it changes
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getLocation]}]
}

# Three rounds, since the nets routed again in a round can still break a limit
foreach round {1 2 3} {
  extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
  write_spef $flow_dir/12_droute.spef

  # Sign-off times the slow corner with every capacitance of the extraction 12% up and the fast
  # one 12% down. Read alike here, since on the nominal wires the repair left the partition's
  # long paths 0.5 ns short of sign-off's slack.
  foreach corner $flow_scene_corners {
    set scaled $flow_dir/12_droute_$corner.spef
    exec python3 flow/stages/spef_scale.py $flow_dir/12_droute.spef $scaled [dict get {slow 1.12 fast 0.88} $corner]
    foreach entry $env(FLOW_MODE_SDC) {
      read_spef -corner [lindex [split $entry =] 0]_$corner $scaled
    }
  }
  flow_timing_summary 12_round$round.rpt
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set before [$net getName] [net_pins $net]
    }
  }

  # The trunk's taps are evened out again on the extracted wires, ahead of the other repairs.
  # The new buffers' own short nets have no wires yet, so a buffer there counts a little short.
  global_route -start_incremental
  set trunk_cells {}
  if {$round == 1 && [info exists clock_tap_cells]} {
    set taps [lsearch -all -inline -not [lmap inst [$block getInsts] {
      expr {[regexp $clock_tap_cells [$inst getName]] ? $inst : ""}}] {}]
    set trunk_cells [flow_balance_taps $taps $clock_delay_buffer 0 $clock_band_tolerance {}]
  }
  if {$round == 1 && [info exists clock_band_tap]} {
    set tap [lsearch -inline -regexp [lmap inst [$block getInsts] {$inst getName}] $clock_band_tap]
    set tap [$block findInst $tap]
    set trunk_cells [flow_balance_to_target $tap $clock_delay_buffer [flow_block_clock_target $partitions] \
      $clock_band_tolerance {}]
  }
  if {[llength $trunk_cells]} {
    set_dont_touch $trunk_cells
  }

  # Limit repair leaves clock nets alone, and the tree builder prices their wires from
  # placement. A clock net over the capacitance limit once extracted gives the farther half of
  # its loads a buffer of the driver's size at their middle, or halfway there where the level
  # asks for it: a buffer at a single far load leaves the whole wire on the driver's net, and
  # the top's band then got four such buffers in a row.
  set split 0
  foreach net [lindex [flow_clock_network $clock_pin] 0] {
    set driver [$net getFirstOutput]
    if {[$net isDoNotTouch] || $driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] ||
        [get_property [get_nets [$net getName]] capacitance] <= $clock_split_capacitance} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [flow_pin_name $iterm] [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
      }
    }
    set far [lrange [lsort -integer -index 1 $loads] [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach load $far {
      incr sum_x [lindex $load 2]
      incr sum_y [lindex $load 3]
    }
    set x [expr {$sum_x / [llength $far]}]
    set y [expr {$sum_y / [llength $far]}]
    if {[info exists clock_split_halfway]} {
      set x [expr {($driver_x + $x) / 2}]
      set y [expr {($driver_y + $y) / 2}]
    }
    insert_buffer -load_pins [lmap load $far {get_pins [lindex $load 0]}] -buffer_cell $master \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_split -net_name clock_split
    incr split
  }
  puts "route: round $round, $split clock nets over [format %.3f $clock_split_capacitance] pF split"

  # The repairs of the global routes again, with scan_en let free for the limit repair alone
  flow_free_port $scan_enable
  lassign [flow_clock_network $clock_pin] clock_nets
  set held {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] && $net ni $clock_nets} {
      lappend held [$net getName]
      $net setDoNotTouch 0
    }
  }
  repair_design -case_ports -slew_margin $route_limit_margin -cap_margin $route_limit_margin
  foreach name $held {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
  flow_read_modes

  # The macros' own hold margin served to cover the step from global routes to extraction,
  # which is behind us here
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin
  set_dont_use $hold_cells
  detailed_placement
  foreach cell $trunk_cells {
    [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
  }

  # Nets whose pins were added, removed, moved or resized lose their wires and are routed again
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "route: round $round, $touched nets routed again after the repair"
  global_route -end_incremental
  detailed_route -output_drc [flow_report 12_drc.rpt] -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
}

# Fill cells alone, since the kit's decap cells break its Metal1 spacing rule (M1.b)
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file [flow_report 12_antenna.rpt]

flow_save 12_route
