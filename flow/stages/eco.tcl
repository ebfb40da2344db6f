# Change on the routed level, timed on sign-off's own parasitics: what sign-off found over a
# limit or short of setup is repaired, and the nets that changed are routed again
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

set ::clock_tree_built 1
flow_open_scenes 12_route
set block [ord::get_db_block]

# Sign-off reads the slow corner with the extraction rules' capacitance raised by 12% and the
# fast one lowered by as much, so its setup slack came 0.4 ns short of the flow's own
foreach entry $env(FLOW_MODE_SDC) {
  set mode [lindex [split $entry =] 0]
  foreach corner $flow_scene_corners {
    read_spef -corner ${mode}_$corner $env(FLOW_SIGNOFF_PARASITICS)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
  }
}
flow_timing_summary 12_eco_before.rpt

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getLocation]}]
}
remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# A clock net over the capacitance limit on sign-off's parasitics, pins included, gives the
# farther half of its loads a buffer of the driver's size, halfway from the driver to their
# middle, since a net of two loads can have its whole wire on the way to the far one. The
# flow's own split runs on its own extraction, which reads lower, and its last round is not
# extracted again.
set clock_split_limit 0.228
set split 0
foreach net [lindex [flow_clock_network $clock_pin] 0] {
  set driver [$net getFirstOutput]
  if {[$net isDoNotTouch] || $driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![string match sg13g2_buf_* $master] || [get_property [get_nets [$net getName]] capacitance] <= $clock_split_limit} {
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
  insert_buffer -load_pins [lmap load $far {get_pins [lindex $load 0]}] -buffer_cell $master \
    -location [list [expr {($driver_x + $sum_x / [llength $far]) / 2000.0}] [expr {($driver_y + $sum_y / [llength $far]) / 2000.0}]] \
    -buffer_name clock_eco_split -net_name clock_eco_split
  incr split
}
puts "eco: $split clock nets over [format %.3f $clock_split_limit] pF split"

# A level that sets eco_clock_spread holds its registers' clock arrivals within that spread on
# sign-off's parasitics. The top's band tree for its free registers came out 0.3 ns later than
# the placement estimate that balanced it, behind buffers of drive 4 on 0.1 pF nets, so the
# weakest driver with the largest load on the way to the latest register is upsized, one at a
# time, while the spread falls.
if {[info exists eco_clock_spread]} {
  lassign [flow_clock_network $clock_pin] clock_nets clock_sinks
  proc register_arrivals {sinks} {
    set rows {}
    foreach iterm $sinks {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend rows [list [get_property [get_pins [flow_pin_name $iterm]] arrival_max_rise] $iterm]
      }
    }
    return [lsort -real -index 0 $rows]
  }
  proc arrival_spread {rows} {
    return [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]
  }
  set tried {}
  set upsized 0
  set rows [register_arrivals $clock_sinks]
  while {[arrival_spread $rows] > $eco_clock_spread} {
    set best ""
    set best_load 0
    set net [[lindex $rows end 1] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set inst [[$net getFirstOutput] getInst]
      if {[regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] match drive] && $drive < 8 && [$inst getName] ni $tried} {
        set load [get_property [get_nets [$net getName]] capacitance]
        if {$load > $best_load} {
          set best $inst
          set best_load $load
        }
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {$best eq ""} {
      break
    }
    lappend tried [$best getName]
    set old [[$best getMaster] getName]
    set held [$best isDoNotTouch]
    $best setDoNotTouch 0
    $best swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    set next [register_arrivals $clock_sinks]
    if {[arrival_spread $next] < [arrival_spread $rows]} {
      puts [format "eco: %s %s to sg13g2_buf_8 (%.3f pF), spread %.3f to %.3f ns" [$best getName] $old $best_load \
        [arrival_spread $rows] [arrival_spread $next]]
      set rows $next
      incr upsized
    } else {
      $best swapMaster [[ord::get_db] findMaster $old]
    }
    $best setDoNotTouch $held
  }
  puts [format "eco: %d clock buffers upsized, register clock arrivals %.3f to %.3f ns" $upsized [lindex $rows 0 0] [lindex $rows end 0]]
}

# Limits on the nets that case analysis holds still in every mode (scan_en and scan_mode),
# which sign-off reads too
foreach port $eco_free_ports {
  flow_free_port $port
}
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
# Buffers and inverters below a tie cell carry a constant, so the timer gives their nets no
# slew and repair passes them by, while sign-off times them as any net (a route repair's inv_1
# drove 514 um of such a net at 0.97 ns against 0.9). Each one is sized for its load without
# timing, at 0.05 pF for every unit of drive, so such a net stays near half the limit.
set constant_queue {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend constant_queue [$iterm getNet]
      }
    }
  }
}
set constant_resized 0
while {[llength $constant_queue] > 0} {
  set net [lindex $constant_queue 0]
  set constant_queue [lrange $constant_queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] match kind drive]} {
      continue
    }
    set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend constant_queue $output
    set load [get_property [get_nets [$output getName]] capacitance]
    foreach size {1 2 4 8 16} {
      if {$size >= $drive && ($load <= 0.05 * $size || $size == 16)} {
        break
      }
    }
    if {$size > $drive} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$size]
      incr constant_resized
    }
  }
}
puts "eco: $constant_resized buffers and inverters below tie cells sized for their load"

flow_read_modes

repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
detailed_placement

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
puts "eco: $touched nets routed again after the repair"
global_route -end_incremental
detailed_route -output_drc [flow_report 12_eco_drc.rpt] -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1

# Rerouted long nets can break the antenna ratios that the diodes of the global route covered
# (eight nets of the partition at up to 311 against 200), so diodes go on them and the router
# runs again, for up to three rounds
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc [flow_report 12_eco_drc.rpt] -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file [flow_report 12_eco_antenna.rpt]

flow_save 12_eco
