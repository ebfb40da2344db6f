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

# Constraints, wire values and cell choice, after every read of the design
proc flow_read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  source $::flow_platform/setRC.tcl
  set_dont_use $::flow_dont_use
}

proc flow_open {stage} {
  flow_read_liberty
  read_db $::flow_dir/$stage.odb
  flow_read_constraints
  set_routing_layers -signal $::flow_signal_layers -clock $::flow_signal_layers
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
      set branch [odb::dbNet_create $block $name]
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
