# Shared procedures of the layout flow

# Technology and cells come from the flow platform's copy of the kit, which sign-off reads too.
# Its via rules are named otherwise than the kit's, so a DEF written with one does not read with the other.
set flow_kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir $env(FLOW_DIR)

# Corner of the session: the flow times at the slow one, and the abstract is written at each
set flow_corner [expr {[info exists env(FLOW_CORNER)] && $env(FLOW_CORNER) ne "" ? $env(FLOW_CORNER) : "slow"}]
set flow_corner_cells [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $flow_corner]
set flow_corner_srams [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $flow_corner]
set env(SIGNOFF_ROLE) $flow_corner

proc flow_read_lef {} {
  global flow_kit flow_platform
  read_lef $flow_platform/lef/sg13g2_tech.lef
  read_lef $flow_platform/lef/sg13g2_stdcell.lef
  foreach macro $::env(FLOW_MACROS) {
    read_lef $flow_kit/sg13g2_sram/lef/$macro.lef
  }
  foreach block $::env(FLOW_BLOCKS) {
    read_lef $::env(FLOW_BLOCK_DIR)/$block.lef
  }
}

proc flow_read_liberty {} {
  global flow_kit flow_platform flow_corner flow_corner_cells flow_corner_srams
  read_liberty $flow_platform/lib/sg13g2_stdcell_$flow_corner_cells.lib
  foreach macro $::env(FLOW_MACROS) {
    read_liberty $flow_kit/sg13g2_sram/lib/${macro}_$flow_corner_srams.lib
  }
  foreach block $::env(FLOW_BLOCKS) {
    read_liberty $::env(FLOW_BLOCK_DIR)/${block}_$flow_corner.lib
  }
}

# Memory outputs with a capacitance limit of the grade's own, which the constraints list because
# the timer reads no limit on a pin from them. Repair honours a limit set on the pin in the session,
# so each is written out as a constraint of its own for the modes to read after their SDC.
proc flow_pin_capacitance {} {
  set lines {}
  if {[info exists ::grade_pin_capacitance]} {
    dict for {master buses} $::grade_pin_capacitance {
      foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set bus [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""]
          if {[dict exists $buses $bus] && [get_nets -quiet -of_objects $pin] ne ""} {
            lappend lines "set_max_capacitance [dict get $buses $bus] \[get_pins {[get_full_name $pin]}\]"
          }
        }
      }
    }
  }
  set file $::flow_dir/pin_capacitance.sdc
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts "flow: grade's capacitance limit on [llength $lines] memory outputs"
  return $file
}

# Constraints, wire values and cell choice, after every read of the design
proc flow_read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  read_sdc [flow_pin_capacitance]
  source $::flow_platform/setRC.tcl
  set_dont_use $::flow_dont_use
}

proc flow_open {stage} {
  flow_read_liberty
  read_db $::flow_dir/$stage.odb
  flow_read_constraints
  set_routing_layers -signal $::flow_signal_layers -clock $::flow_clock_layers
}

# From the clock tree on, every mode is timed at the slow and the fast corner. Each scene has a
# mode of its own, read with its corner's role, so that it carries the grade's derates of that corner.
set flow_scene_corners {slow fast}

proc flow_scene_libraries {corner} {
  global flow_kit flow_platform
  set cells [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set srams [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set files [list $flow_platform/lib/sg13g2_stdcell_$cells.lib]
  foreach macro $::env(FLOW_MACROS) {
    lappend files $flow_kit/sg13g2_sram/lib/${macro}_$srams.lib
  }
  foreach block $::env(FLOW_BLOCKS) {
    lappend files $::env(FLOW_BLOCK_DIR)/${block}_$corner.lib
  }
  return $files
}

proc flow_read_modes {} {
  foreach entry $::env(FLOW_MODE_SDC) {
    lassign [split $entry =] mode sdc
    foreach corner $::flow_scene_corners {
      set ::env(SIGNOFF_ROLE) $corner
      read_sdc -mode ${mode}_$corner $sdc
    }
  }
  set limits [flow_pin_capacitance]
  foreach entry $::env(FLOW_MODE_SDC) {
    foreach corner $::flow_scene_corners {
      read_sdc -mode "[lindex [split $entry =] 0]_$corner" $limits
    }
  }
  set ::env(SIGNOFF_ROLE) $::flow_corner
}

proc flow_open_scenes {stage} {
  foreach corner $::flow_scene_corners {
    foreach file [flow_scene_libraries $corner] {
      read_liberty $file
    }
  }
  read_db $::flow_dir/$stage.odb
  flow_read_modes
  foreach entry $::env(FLOW_MODE_SDC) {
    set mode [lindex [split $entry =] 0]
    foreach corner $::flow_scene_corners {
      set libraries [lmap file [flow_scene_libraries $corner] {file rootname [file tail $file]}]
      define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libraries
    }
  }
  source $::flow_platform/setRC.tcl
  set_dont_use $::flow_dont_use
  set_routing_layers -signal $::flow_signal_layers -clock $::flow_clock_layers
}

proc flow_save {stage} {
  write_db $::flow_dir/$stage.odb
  write_def $::flow_dir/$stage.def
}

proc flow_report {name} {
  file mkdir $::flow_dir/reports
  return $::flow_dir/reports/$name
}

proc flow_find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "flow: macro '$pattern' matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Hard placement blockage around a placed macro, so no cell sits in its halo
proc flow_macro_keepout {inst halo} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set margin [expr {round($halo * $unit)}]
  set core [$block getCoreArea]
  set x0 [expr {max([$box xMin] - $margin, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $margin, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $margin, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $margin, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Cells of the units whose instance names begin with one of the prefixes
proc flow_unit_cells {prefixes} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^[^./]+} [$inst getName] prefix] && $prefix in $prefixes} {
      lappend cells $inst
    }
  }
  return $cells
}

proc flow_cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

# Fence of a set of cells: they stay inside the box and all others stay out
proc flow_fence {name box cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] \
                            [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "floorplan: fence %s %.0f x %.0f um, %d cells at %.0f%%" $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
    [llength $cells] [expr {100.0 * [flow_cell_area $cells] / (($x1 - $x0) * ($y1 - $y0))}]]
}

# Balanced buffer tree for a net with many loads: loads are split in halves across the longer
# side of their spread until each group fits one buffer, level by level up to the driver.
proc flow_tree_groups {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [flow_tree_groups [lrange $sorted 0 $half-1] $fanout] \
                 [flow_tree_groups [lrange $sorted $half end] $fanout]]
}

proc flow_buffer_tree {net master fanout} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [$box xCenter] [$box yCenter]]
    }
  }
  set base [string map {/ _ . _ [ _ ] _} [$net getName]]
  set level 0
  set buffers 0
  while {[llength $loads] > $fanout} {
    incr level
    set next {}
    set index 0
    foreach group [flow_tree_groups $loads $fanout] {
      set name "${base}_tree${level}_[incr index]"
      set inst [odb::dbInst_create $block $cell $name]
      set branch [odb::dbNet_create $block "${base}_branch${level}_$index"]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm X] connect $branch
      set input [$inst findITerm A]
      $input connect $net
      lappend next [list $input $x $y]
      incr buffers
    }
    set loads $next
  }
  return [list $level $buffers]
}

# Buffers fed by a tie cell's net, directly or through other such buffers, are removed and
# their loads moved onto that net; returns the number removed
proc flow_tie_absorb_buffers {net} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
        continue
      }
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
      break
    }
  }
  return $removed
}

# A tie cell whose net reaches many pins (the reset pins of registers without a reset) is
# copied, one copy of the same cell for each group of loads and placed among them. A tie
# output has no timing arc, so a buffer tree below it is sized as if it never switched and can
# drive long wires far beyond the slew limit; local tie cells need no buffers.
proc flow_split_tie_nets {fanout} {
  set block [ord::get_db_block]
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend ties [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        }
      }
    }
  }
  set copies 0
  set split 0
  set absorbed 0
  foreach tie $ties {
    lassign $tie driver_name output net_name
    set net [$block findNet $net_name]
    set driver [$block findInst $driver_name]
    if {$net eq "NULL" || $driver eq "NULL"} {
      continue
    }
    # Buffers below the tie cell go, and their loads join its net
    incr absorbed [flow_tie_absorb_buffers $net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [$box xCenter] [$box yCenter]]
      }
    }
    if {[llength $loads] <= $fanout} {
      continue
    }
    set master [$driver getMaster]
    set base [string map {/ _ . _ [ _ ] _} $net_name]
    set index 0
    foreach group [flow_tree_groups $loads $fanout] {
      incr index
      set inst [odb::dbInst_create $block $master "${base}_tie_$index"]
      set branch [odb::dbNet_create $block "${base}_tied_$index"]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
      [$inst findITerm $output] connect $branch
      incr copies
    }
    incr split
    # The first tie cell stays only where a port still takes its value
    if {[llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  puts "detail: $absorbed buffers below tie cells removed, $split tie nets split into $copies tie cells of at most $fanout loads"
}

# Nets that reach many reset or scan-enable pins of flops
proc flow_tree_nets {pins minimum} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set count 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in $pins} {
        incr count
      }
    }
    if {$count >= $minimum} {
      lappend nets $net
    }
  }
  return $nets
}

# The nets of a buffer tree, from its root through the buffers
proc flow_tree_members {root} {
  set members {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend members $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $members
}

# Registers that take a port's value or drive a port, through buffers and inverters
proc flow_port_registers {ports} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach name $ports {
    set net [[$block findBTerm $name] getNet]
    set nets [expr {$net eq "NULL" ? {} : [list $net]}]
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || $net in $seen} {
        continue
      }
      lappend seen $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          dict set registers $inst 1
        } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] != [$iterm isInputSignal] && ![$other isInputSignal] == [$iterm isInputSignal]} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  return $registers
}

# Clock network of a port, through buffers, inverters and clock gates: its nets and its sinks
# (register and macro clock pins)
proc flow_clock_network {port} {
  return [flow_clock_tree [[[ord::get_db_block] findBTerm $port] getNet]]
}

proc flow_clock_tree {root} {
  set nets [list $root]
  set network {}
  set sinks {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend network $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[$master isBlock] || ([$master isSequential] && ![string match sg13g2_slgcp* $name])} {
        lappend sinks $iterm
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $network $sinks]
}

proc flow_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Insertion delay, skew and slew of the clock tree at the slow corner, from the late arrivals at
# every sink, by unit and for the macro clock pins. Skew is the spread of those arrivals, so the
# derates of the timing checks are not counted twice. The read clock of each macro must reach it
# no later than the registers that capture its data.
proc flow_clock_report {name} {
  lassign [flow_clock_network $::clock_pin] network sinks
  set groups [dict create]
  set arrivals [dict create]
  foreach iterm $sinks {
    set pin [get_pins [flow_pin_name $iterm]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      continue
    }
    dict set arrivals [flow_pin_name $iterm] $arrival
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set group "macro [[$iterm getMTerm] getName]"
    } elseif {![regexp {^([^./]+)[./]} [$inst getName] -> group]} {
      set group "(partition)"
    }
    dict lappend groups $group $arrival
  }
  set values [dict values $arrivals]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]

  set slew 0.0
  set slew_pin ""
  foreach net $network {
    foreach iterm [$net getITerms] {
      set value [get_property [get_pins [flow_pin_name $iterm]] slew_max]
      if {$value ne "" && $value > $slew} {
        set slew $value
        set slew_pin [flow_pin_name $iterm]
      }
    }
  }

  set report [open [flow_report $name] w]
  puts $report [format "sinks %d (of %d), nets %d" [dict size $arrivals] [llength $sinks] [llength $network]]
  puts $report [format "insertion_ns %.3f" $latest]
  puts $report [format "skew_ns %.3f" [expr {$latest - $earliest}]]
  puts $report [format "slew_ns %.3f at %s" $slew $slew_pin]
  puts $report ""
  puts $report [format "%-24s %6s %8s %8s" group sinks earliest latest]
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    puts $report [format "%-24s %6d %8.3f %8.3f" $group [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }

  # Read clock against the registers that take each macro's read data
  puts $report ""
  puts $report [format "%-28s %8s %8s %8s" "macro read clock" clock capture margin]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin "[$inst getName]/B_CLK"
    if {![dict exists $arrivals $clock_pin]} {
      continue
    }
    set capture {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach register [flow_capture_registers [$iterm getNet] 3] {
          set key "$register/CLK"
          if {[dict exists $arrivals $key]} {
            lappend capture [dict get $arrivals $key]
          }
        }
      }
    }
    if {[llength $capture]} {
      set first [tcl::mathfunc::min {*}$capture]
      set clock [dict get $arrivals $clock_pin]
      puts $report [format "%-28s %8.3f %8.3f %8.3f" [$inst getName] $clock $first [expr {$first - $clock}]]
    }
  }
  close $report
  puts [format "clock: insertion %.3f ns, skew %.3f ns, slew %.3f ns" $latest [expr {$latest - $earliest}] $slew]
}

# Registers that a net reaches through at most depth gates
proc flow_capture_registers {net depth} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend registers [$inst getName]
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[flow_capture_registers [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# Setup, hold, limits and size of the level, over every scene
proc flow_timing_summary {name} {
  set block [ord::get_db_block]
  set unit_um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $unit_um2}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $unit_um2}]
  set report [open [flow_report $name] w]
  puts $report [format "setup_worst_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $report [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $report [format "hold_worst_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $report [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        puts $report [format "%s_%s_ns %.3f" [expr {$side eq "max" ? "setup" : "hold"}] $scene [get_property [lindex $paths 0] slack]]
      }
    }
  }
  puts $report [format "slew_violations %d" [sta::max_slew_violation_count]]
  puts $report [format "capacitance_violations %d" [sta::max_capacitance_violation_count]]
  puts $report [format "fanout_violations %d" [sta::max_fanout_violation_count]]
  puts $report [format "cells %d" $cells]
  puts $report [format "cell_area_um2 %.0f" $cell_area]
  puts $report [format "macro_area_um2 %.0f" $macro_area]
  puts $report [format "level_utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $report
}

# Routed shapes of a net's wire, vias left out: {layer width_um length_um} each
proc flow_wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set dx [expr {[$shape getDX] / 1000.0}]
    set dy [expr {[$shape getDY] / 1000.0}]
    lappend segments [list [[$shape getTechLayer] getName] [expr {min($dx, $dy)}] [expr {max($dx, $dy)}]]
  }
  return $segments
}

# Layer and width of every routed segment of the clock trunk. A segment keeps to the trunk's
# rule on Metal4 or Metal5 at twice the layer's width; short pieces on lower layers reach pins.
proc flow_trunk_report {names name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set report [open [flow_report $name] w]
  puts $report [format "%-28s %-8s %9s %10s  %-12s %s" net layer width_um length_um rule segment]
  set off 0
  foreach net_name $names {
    set net [$block findNet $net_name]
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    foreach segment [flow_wire_segments $net] {
      lassign $segment layer width length
      set nominal [expr {[[$tech findLayer $layer] getWidth] / 1000.0}]
      if {$layer in {Metal4 Metal5} && $width >= 2 * $nominal - 0.001} {
        set verdict trunk
      } elseif {$length <= $::trunk_stub_length} {
        set verdict "pin access"
      } else {
        set verdict "off the rule"
        incr off
      }
      puts $report [format "%-28s %-8s %9.3f %10.2f  %-12s %s" $net_name $layer $width $length $rule_name $verdict]
    }
  }
  puts $report "segments off the rule: $off"
  close $report
  puts "trunk: $off segments off the rule"
}

# Signal wires above the top routing layer, and the layers of the pins
proc flow_layer_report {top_layer name} {
  set block [ord::get_db_block]
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set above 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach segment [flow_wire_segments $net] {
      if {[[[ord::get_db_tech] findLayer [lindex $segment 0]] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
  set pin_layers [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set report [open [flow_report $name] w]
  puts $report "signal segments above $top_layer: $above"
  dict for {layer count} $pin_layers {
    puts $report "signal pins on $layer: $count"
  }
  close $report
}

# Hold uncertainty at the macros' clock pins, in every mode, while the flow repairs hold. It is
# the flow's own margin at the macro inputs and never reaches the constraints that sign-off reads.
proc flow_macro_hold_uncertainty {value} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_register_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  foreach entry $::env(FLOW_MODE_SDC) {
    foreach corner $::flow_scene_corners {
      set_mode "[lindex [split $entry =] 0]_$corner"
      set_clock_uncertainty -hold $value $pins
    }
  }
  puts "flow: hold uncertainty $value ns at [llength $pins] macro clock pins"
}

# A port held by case analysis in every mode has no edges for the timer, so its nets get no
# limit repair or check. Letting it free serves the limit repair and its report alone.
proc flow_free_port {port} {
  foreach entry $::env(FLOW_MODE_SDC) {
    foreach corner $::flow_scene_corners {
      set_mode "[lindex [split $entry =] 0]_$corner"
      unset_case_analysis [get_ports $port]
    }
  }
}

# Middle of the late arrivals at the sinks below a clock net
proc flow_arrival_middle {net} {
  set times {}
  foreach iterm [lindex [flow_clock_tree $net] 1] {
    lappend times [get_property [get_pins [flow_pin_name $iterm]] arrival_max_rise]
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# One more buffer ahead of a tap, in the first free row above it with its input pin over the tap's
proc flow_add_ahead {tap master {input A}} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set row_x [lindex [$row getOrigin] 0]
  set site [[$row getSite] getWidth]
  set input_x [[[[[ord::get_db] findMaster $master] findMTerm A] getBBox] xCenter]
  set chain 0
  set driver [[[$tap findITerm $input] getNet] getFirstOutput]
  while {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $master} {
    incr chain
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set tap_input [$tap findITerm $input]
  lassign [$tap_input getAvgXY] found pin_x
  set x [expr {$row_x + round(($pin_x - $input_x - $row_x) / double($site)) * $site}]
  set y [expr {[[$tap getBBox] yMin] + ($chain + 1) * [[$row getSite] getHeight]}]

  # A tap held against repair is let go for the insertion alone
  set feed [$tap_input getNet]
  set held [list [$tap isDoNotTouch] [$feed isDoNotTouch]]
  $tap setDoNotTouch 0
  $feed setDoNotTouch 0
  # A tap inside a generate block has an escaped bracket in its name, which the inserted cell and
  # net would carry as an escaped underscore that the parasitics reader refuses
  set name "[string map {\\ "" \[ _ \] _} [$tap getName]]_delay"
  set buffer [insert_buffer -load_pins [get_pins [flow_pin_name $tap_input]] -buffer_cell $master \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name $name -net_name $name]
  $tap setDoNotTouch [lindex $held 0]
  $feed setDoNotTouch [lindex $held 1]
  return $buffer
}

# Taps of a clock trunk whose sinks arrive early get buffers ahead of them, stacked in the rows
# above the tap with their input pin over the tap's, while the middle of the tap's arrivals is
# more than the tolerance before that of the latest tap and each buffer brings it nearer. Every
# tap first gets the minimum count. The refresh script updates the wires' parasitics after each
# buffer. Returns the buffers added.
proc flow_balance_taps {taps master minimum tolerance refresh} {
  set added {}
  foreach tap $taps {
    for {set count 0} {$count < $minimum} {incr count} {
      lappend added [flow_add_ahead $tap $master]
    }
  }
  uplevel #0 $refresh
  set target [tcl::mathfunc::max {*}[lmap tap $taps {flow_arrival_middle [[$tap findITerm X] getNet]}]]
  foreach tap $taps {
    set branch [[$tap findITerm X] getNet]
    set gap [expr {$target - [flow_arrival_middle $branch]}]
    set count 0
    while {$gap > $tolerance} {
      set buffer [flow_add_ahead $tap $master]
      uplevel #0 $refresh
      set next [expr {$target - [flow_arrival_middle $branch]}]
      if {abs($next) >= $gap} {
        remove_buffers [list $buffer]
        uplevel #0 $refresh
        break
      }
      lappend added $buffer
      incr count
      set gap $next
    }
    puts [format "flow: %s arrivals centred at %.3f ns after %d more buffers ahead of it" [$tap getName] \
      [flow_arrival_middle $branch] $count]
  }
  return $added
}


# Middle of the late arrivals at a hardened partition's own registers, behind its clock pin,
# from the routed partition's clock report
proc flow_block_clock_middle {} {
  set channel [open $::env(FLOW_BLOCK_CLOCK)]
  set text [read $channel]
  close $channel
  if {![regexp {insertion_ns ([0-9.]+)} $text -> insertion] || ![regexp {skew_ns ([0-9.]+)} $text -> skew]} {
    error "flow: no insertion or skew in $::env(FLOW_BLOCK_CLOCK)"
  }
  return [expr {$insertion - $skew / 2}]
}

# A tap's sinks brought to a target time: buffers ahead of it are added while they arrive early
# and taken off while they arrive late, each step kept only if it brings the middle of the
# arrivals nearer. Returns the buffers ahead of the tap afterwards.
proc flow_balance_to_target {tap master target tolerance refresh} {
  set branch [[$tap findITerm X] getNet]
  set gap [expr {$target - [flow_arrival_middle $branch]}]
  while {abs($gap) > $tolerance} {
    set driver [[[$tap findITerm A] getNet] getFirstOutput]
    if {$gap > 0} {
      set buffer [flow_add_ahead $tap $master]
    } elseif {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $master} {
      # The tree's buffers are not removable by repair, so the tap is joined to the net ahead
      set inst [$driver getInst]
      set ahead [[$inst findITerm A] getNet]
      set feed [[$tap findITerm A] getNet]
      set held [list [$ahead isDoNotTouch] [$tap isDoNotTouch]]
      $ahead setDoNotTouch 0
      $tap setDoNotTouch 0
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $ahead
      $inst setDoNotTouch 0
      $feed setDoNotTouch 0
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $feed
      $ahead setDoNotTouch [lindex $held 0]
      $tap setDoNotTouch [lindex $held 1]
    } else {
      break
    }
    uplevel #0 $refresh
    set next [expr {$target - [flow_arrival_middle $branch]}]
    if {abs($next) >= abs($gap)} {
      if {$gap > 0} {
        remove_buffers [list $buffer]
      } else {
        flow_add_ahead $tap $master
      }
      uplevel #0 $refresh
      break
    }
    set gap $next
  }
  set chain {}
  set driver [[[$tap findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $master} {
    lappend chain [get_cells [[$driver getInst] getName]]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  puts [format "flow: %s arrivals centred at %.3f ns against %.3f ns, %d buffers ahead of it" [$tap getName] \
    [flow_arrival_middle $branch] $target [llength $chain]]
  return $chain
}

# Time at which a level's registers meet the partitions' own: the latest partition clock pin
# plus the middle of the partition's leaves behind it
proc flow_block_clock_target {partitions} {
  set arrivals [lmap name $partitions {get_property [get_pins $name/$::clock_pin] arrival_max_rise}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] + [flow_block_clock_middle]}]
}

# Clock gates by depth below other gates. The first list holds the gates that drive no other
# gate, and each later one the gates whose gated loads all stand in the lists before it, so
# that a tree built level by level sees through every gate below it.
proc flow_gate_levels {gates} {
  set by_name [dict create]
  foreach gate $gates {
    dict set by_name [get_full_name $gate] $gate
  }
  set driven [dict create]
  dict for {name gate} $by_name {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set load [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $by_name $load]} {
        lappend loads $load
      }
    }
    dict set driven $name $loads
  }
  set placed [dict create]
  set levels {}
  while {[dict size $placed] < [dict size $by_name]} {
    set level {}
    dict for {name loads} $driven {
      if {[dict exists $placed $name]} {
        continue
      }
      set ready 1
      foreach load $loads {
        if {![dict exists $placed $load]} {
          set ready 0
        }
      }
      if {$ready} {
        lappend level $name
      }
    }
    if {![llength $level]} {
      error "flow: clock gates drive each other in a loop"
    }
    foreach name $level {
      dict set placed $name 1
    }
    lappend levels [lmap name $level {dict get $by_name $name}]
  }
  return $levels
}

# Nets of the trunk, from the clock port down: those that the level names, and at a level with
# partitions every net on the way from the port to their clock pins, through the root-level gates
proc flow_trunk_nets {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    foreach net [get_nets -quiet $pattern] {
      lappend names [get_full_name $net]
    }
  }
  if {[info exists ::partitions]} {
    foreach name $::partitions {
      set net [[[flow_find_macro $name] findITerm $::clock_pin] getNet]
      while {$net ne "NULL"} {
        if {[$net getName] ni $names} {
          lappend names [$net getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
          set input [$inst findITerm A]
        }
        set net [$input getNet]
      }
    }
  }
  set ordered {}
  set queue [list [[$block findBTerm $::clock_pin] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[$net getName] ni $names || [$net getName] in $ordered} {
      continue
    }
    lappend ordered [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  foreach name $names {
    if {$name ni $ordered} {
      error "trunk: $name is not reached from $::clock_pin"
    }
  }
  return $ordered
}

# A clock gate that clocks inner gates as well as registers gets two buffers: one for its own
# registers and one for the inner gates, each at the middle of its loads, and the tree builder
# takes each as a root of its own. It takes an inner gate's clock pin as one sink, so the
# gate's own registers came a gate and a tree ahead of the inner gates' registers (0.25 ns at
# the descriptors, 0.3 ns at the merge and the distributor), and behind a single buffer at
# the inner gates' level they came 0.4 to 0.6 ns after them. Returns {registers inner} pairs
# of the new buffers.
proc flow_split_gate_registers {gates master} {
  set block [ord::get_db_block]
  set pairs {}
  foreach gate $gates {
    set inst [$block findInst [get_full_name $gate]]
    set groups [dict create registers {} inner {}]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set kind [expr {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]] ? "inner" : "registers"}]
        dict lappend groups $kind $iterm
      }
    }
    if {![llength [dict get $groups inner]] || ![llength [dict get $groups registers]]} {
      continue
    }
    set pair {}
    foreach kind {registers inner} {
      set loads [dict get $groups $kind]
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        incr sum_x [$box xCenter]
        incr sum_y [$box yCenter]
      }
      set count [llength $loads]
      lappend pair [insert_buffer -load_pins [lmap iterm $loads {get_pins [flow_pin_name $iterm]}] -buffer_cell $master \
        -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
        -buffer_name clock_$kind -net_name clock_$kind]
    }
    lappend pairs $pair
    puts "clock: [$inst getName] has [llength [dict get $groups inner]] inner gates and [llength [dict get $groups registers]] registers, each group behind a buffer of its own"
  }
  return $pairs
}

# The earlier group of each pair gets delay buffers ahead of its buffer until it meets the
# other. Returns the pairs' buffers and the delay buffers.
proc flow_balance_gate_registers {pairs master tolerance} {
  set block [ord::get_db_block]
  set cells {}
  foreach pair $pairs {
    set insts [lmap buffer $pair {$block findInst [get_full_name $buffer]}]
    set middles [lmap inst $insts {flow_arrival_middle [[$inst findITerm X] getNet]}]
    set early [expr {[lindex $middles 0] < [lindex $middles 1] ? 0 : 1}]
    set target [lindex $middles [expr {1 - $early}]]
    lappend cells {*}$pair {*}[flow_balance_to_target [lindex $insts $early] $master $target $tolerance {estimate_parasitics -placement}]
  }
  return $cells
}
