# Floorplan and scan targets of a placed level, against the flow's settings
# Runs in the layout tool: FLOW_LEVEL and FLOW_DIR name the level, FLOW_CHECK_DB the database
# (default: the placed one).
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

set level $env(FLOW_LEVEL)
set database [expr {[info exists env(FLOW_CHECK_DB)] ? $env(FLOW_CHECK_DB) : "$flow_dir/7_place.odb"}]
read_db $database
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set results {}
proc verdict {name faults} {
  lappend ::results [list $name $faults]
}

proc um {value} {
  return [expr {$value / double($::unit)}]
}

proc area_um2 {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::unit) / $::unit}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Flat utilization: every cell and macro over the core, a partition counted with its contents
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [area_um2 [$inst getMaster]]}]
}
set macro_area 0.0
set faults {}
foreach inst $macros {
  set master [$inst getMaster]
  if {[$master getName] in $env(FLOW_BLOCKS)} {
    set summary $env(FLOW_BLOCK_SUMMARY)
    if {![file exists $summary]} {
      lappend faults "no placed figures of [$master getName] ($summary)"
      continue
    }
    set figures [dict create {*}[read [open $summary]]]
    set macro_area [expr {$macro_area + [dict get $figures cell_area_um2] + [dict get $figures macro_area_um2]}]
  } else {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set flat [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {abs($flat - $flat_utilization) > $flat_utilization_tolerance} {
  lappend faults [format "flat utilization %.1f%%, target %.1f%% +- %.1f" $flat $flat_utilization $flat_utilization_tolerance]
}
verdict [format "utilization %.1f%%" $flat] $faults

# Outline: the die's aspect ratio, and partitions in one row with narrow channels
if {[info exists aspect_ratio]} {
  set faults {}
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio / $aspect_ratio - 1.0) * 100.0 > $aspect_tolerance_pct} {
    lappend faults [format "aspect %.3f:1, target %.3f:1 +- %.0f%%" $ratio $aspect_ratio $aspect_tolerance_pct]
  }
  set boxes [lsort -integer -index 0 [lmap inst $macros {
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$box yMin] [$inst getName]
  }]]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    set gap [um [expr {[lindex $right 0] - [lindex $left 1]}]]
    if {$gap > $channel_max} {
      lappend faults [format "channel of %.1f um between %s and %s" $gap [lindex $left 3] [lindex $right 3]]
    }
    if {[lindex $right 2] != [lindex $left 2]} {
      lappend faults "[lindex $right 3] is not in the row of [lindex $left 3]"
    }
  }
  verdict [format "outline %.1f x %.1f um (%.3f:1)" [um [$die dx]] [um [$die dy]] $ratio] $faults
}

# Keep-outs: a blockage over each macro and its halo, no rows and no cells there
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set margin [expr {round($keepout_halo * $unit)}]
  set x0 [expr {max([$box xMin] - $margin, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $margin, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $margin, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $margin, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[$b xMin] <= $x0 && [$b yMin] <= $y0 && [$b xMax] >= $x1 && [$b yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend faults "[$inst getName] has no keep-out of $keepout_halo um"
  }
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMax] > $x0 && [$r xMin] < $x1 && [$r yMax] > $y0 && [$r yMin] < $y1} {
      lappend faults "row [$row getName] lies in the keep-out of [$inst getName]"
    }
  }
  foreach cell $cells {
    set c [$cell getBBox]
    if {[$c xMax] > $x0 && [$c xMin] < $x1 && [$c yMax] > $y0 && [$c yMin] < $y1} {
      lappend faults "cell [$cell getName] lies in the keep-out of [$inst getName]"
    }
  }
}
verdict "keep-outs" $faults

# Pin sides
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [[lindex [$bterm getBPins] 0] getBBox]
}
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return inside
}
set faults {}
set sides [dict create]
foreach {side patterns range} $pin_sides {
  if {$range eq "*"} {
    set range [list [um [$die xMin]] [um [$die xMax]]]
  } elseif {[llength $range] == 1} {
    set box [[$block findInst $range] getBBox]
    set range [list [um [$box xMin]] [um [$box xMax]]]
  }
  lassign $range x0 x1
  foreach port [get_ports $patterns] {
    set name [get_name $port]
    set net [[$block findBTerm $name] getNet]
    if {[dict exists $sides $name] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set sides $name $side
    set box [pin_box $name]
    if {[edge_of $box] ne $side} {
      lappend faults "$name is on the [edge_of $box] edge, not $side"
    } elseif {$side in {top bottom} && ([um [$box xCenter]] < $x0 || [um [$box xCenter]] > $x1)} {
      lappend faults "$name at x [um [$box xCenter]] lies outside $x0 to $x1"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $sides [$bterm getName]]} {
    lappend faults "[$bterm getName] has no side in the settings"
  }
}
verdict "pin sides ([dict size $sides] pins)" $faults

# Macro places and orientations
set faults {}
foreach {name orientation} $macro_orientations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "no macro $name"
  } elseif {[$inst getOrient] ne $orientation} {
    lappend faults "$name is [$inst getOrient], not $orientation"
  } elseif {![$inst isFixed]} {
    lappend faults "$name is not fixed"
  }
}
if {[llength $macros] != [llength $macro_orientations] / 2} {
  lappend faults "[llength $macros] macros, the settings name [expr {[llength $macro_orientations] / 2}]"
}
verdict "macro orientations" $faults

# Scan chains: traced from each scan_in port to its scan_out port, through repair buffers
source flow/lib/scan.tcl
proc chain_step {net} {
  set scan {}
  set ports {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend scan $inst
      } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $scan $ports]
}
set faults {}
set on_chain {}
set chains 0
foreach domain $scan_domains {
  lassign $domain root indexes
  foreach index $indexes {
    incr chains
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    while {1} {
      lassign [chain_step $net] next ports
      if {[llength $next] == 0} {
        if {"scan_out\[$index\]" ni $ports} {
          lappend faults "chain $index ends at {$ports} after $length flops"
        }
        break
      }
      if {[llength $next] > 1} {
        lappend faults "chain $index forks after $length flops"
        break
      }
      set inst [lindex $next 0]
      if {$inst in $on_chain} {
        lappend faults "chain $index loops at [$inst getName]"
        break
      }
      set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
      if {$clock ne $root} {
        lappend faults "chain $index ($root) holds [$inst getName] on $clock"
      }
      lappend on_chain $inst
      set last $inst
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    foreach pattern $scan_last_excluded {
      if {$last ne "" && [string match $pattern [$last getName]]} {
        lappend faults "chain $index ends on the synchronizer stage [$last getName]"
      }
    }
  }
}
set flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend faults "[$inst getName] is not a scan flop"
  }
}
if {[llength $on_chain] != $flops} {
  lappend faults "[llength $on_chain] of $flops flops are on a chain"
}
verdict "scan ($chains chains, [llength $on_chain] flops)" $faults

# Routing layers: signals within Metal1 to Metal5, supply pins on the level's own layer
set faults {}
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer $max_signal_layer] getRoutingLevel]
lassign [split $flow_signal_layers -] low high
if {[[$tech findLayer $high] getRoutingLevel] > $top_signal} {
  lappend faults "the flow routes signals up to $high"
}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne $supply_pin_layer} {
        lappend faults "supply pin [$bterm getName] on [$layer getName]"
      } elseif {!$supply && [$layer getRoutingLevel] > $top_signal} {
        lappend faults "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
        lappend faults "net [$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
verdict "routing layers" $faults

# Report
set report [open [flow_report 9_check.rpt] w]
puts $report "$level: $database"
set failed 0
foreach item $results {
  lassign $item name faults
  if {[llength $faults]} {
    incr failed
    puts $report "FAIL $name"
    foreach fault [lrange $faults 0 9] {
      puts $report "  $fault"
    }
    if {[llength $faults] > 10} {
      puts $report "  and [expr {[llength $faults] - 10}] more"
    }
  } else {
    puts $report "PASS $name"
  }
}
puts $report "[expr {[llength $results] - $failed}] of [llength $results] checks hold"
close $report
if {$failed} {
  exit 1
}
