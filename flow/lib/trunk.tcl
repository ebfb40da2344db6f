# Clock trunk drawn wire by wire. Each trunk net is a comb: a spine from a via stack on its
# driver, on Metal4 where the pins spread north and south and on Metal5 where they spread east
# and west, and a tooth on the other layer from the spine to each load, which ends on a via
# stack down to the load's Metal1 pin or on the load's own Metal4 pin. The stacks use the
# kit's minimum-area vias, so nothing of the net lies below Metal4 but their landing pads.
# Left to the router, the wide wires narrowed to the default width near the pins and took
# Metal3 jogs past the grid's via stacks. The router keeps a drawn wire only while it breaks no
# rule: one whose jog stood 0.08 um beside its own tooth was routed anew, Metal3 and all.
set flow_trunk_bin 20000
set flow_trunk_stack {Via1 Via2_YX_s Via3_XY_s Via4_XX}
set flow_trunk_pad_gap 300

proc flow_trunk_add {layer rect owner} {
  lassign $rect x0 y0 x1 y1
  set size $::flow_trunk_bin
  for {set bx [expr {$x0 / $size}]} {$bx <= $x1 / $size} {incr bx} {
    for {set by [expr {$y0 / $size}]} {$by <= $y1 / $size} {incr by} {
      lappend ::flow_trunk_shapes($layer,$bx,$by) [list $x0 $y0 $x1 $y1 $owner]
    }
  }
}

# A rectangle is free when no shape of another owner on its layer comes nearer than the gap.
# Owners listed as allowed are passed over, such as the partition that a tooth enters at its pin.
proc flow_trunk_free {layer rect gap owner {allowed {}}} {
  lassign $rect x0 y0 x1 y1
  set size $::flow_trunk_bin
  for {set bx [expr {($x0 - $gap) / $size}]} {$bx <= ($x1 + $gap) / $size} {incr bx} {
    for {set by [expr {($y0 - $gap) / $size}]} {$by <= ($y1 + $gap) / $size} {incr by} {
      if {![info exists ::flow_trunk_shapes($layer,$bx,$by)]} {
        continue
      }
      foreach shape $::flow_trunk_shapes($layer,$bx,$by) {
        lassign $shape a0 b0 a1 b1 who
        if {$who ne $owner && $who ni $allowed && $x0 < $a1 + $gap && $a0 < $x1 + $gap && $y0 < $b1 + $gap && $b0 < $y1 + $gap} {
          return 0
        }
      }
    }
  }
  return 1
}

# Shapes that the trunk must keep clear of: the supply grid with its via stacks, the ports'
# pins, and the macros and partitions, whose whole outline counts on Metal2 to Metal5
proc flow_trunk_obstacles {} {
  array unset ::flow_trunk_shapes
  set block [ord::get_db_block]
  set layers {Metal2 Metal3 Metal4 Metal5}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] x y
          foreach part [$via getBoxes] {
            set layer [[$part getTechLayer] getName]
            if {$layer in $layers} {
              flow_trunk_add $layer [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]] [$net getName]
            }
          }
        } elseif {[[$box getTechLayer] getName] in $layers} {
          flow_trunk_add [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$net getName]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set owner [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in $layers} {
          flow_trunk_add [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $owner
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach layer $layers {
        flow_trunk_add $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "block [$inst getName]"
      }
    }
  }
}

# Places on a pin where the trunk may end: for a Metal1 pin the centres of a first via whose
# landing lies inside one of its shapes, for a pin on Metal4 the middle line of its shape,
# which the trunk's wire just covers. Each is {layer x0 y0 x1 y1 via}.
proc flow_trunk_pin_sites {pin} {
  set tech [ord::get_db_tech]
  set sites {}
  if {[string match *dbBTerm* $pin]} {
    set boxes {}
    foreach bpin [$pin getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  } else {
    set boxes {}
    set transform [[$pin getInst] getTransform]
    foreach mpin [[$pin getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {$layer eq "Metal1"} {
      foreach name {Via1_XY_s Via1_YY_s} {
        foreach part [[$tech findVia $name] getBoxes] {
          if {[[$part getTechLayer] getName] eq "Metal1"} {
            set hx [$part xMax]
            set hy [$part yMax]
          }
        }
        set site [list Metal1 [expr {$x0 + $hx}] [expr {$y0 + $hy}] [expr {$x1 - $hx}] [expr {$y1 - $hy}] $name]
        if {[lindex $site 1] <= [lindex $site 3] && [lindex $site 2] <= [lindex $site 4]} {
          lappend sites $site
        }
      }
    } elseif {$layer in {Metal4 Metal5}} {
      # The trunk's wire is twice the layer's width, so its end reaches that far past its point
      set half [[$tech findLayer $layer] getWidth]
      if {$y1 - $y0 >= $x1 - $x0} {
        set middle [expr {($x0 + $x1) / 2}]
        lappend sites [list $layer $middle [expr {$y0 + $half}] $middle [expr {$y1 - $half}] ""]
      } else {
        set middle [expr {($y0 + $y1) / 2}]
        lappend sites [list $layer [expr {$x0 + $half}] $middle [expr {$x1 - $half}] $middle ""]
      }
    }
  }
  if {![llength $sites]} {
    error "trunk: no place for a via or wire on pin [flow_trunk_pin_name $pin]"
  }
  return $sites
}

proc flow_trunk_pin_name {pin} {
  if {[string match *dbBTerm* $pin]} {
    return [$pin getName]
  }
  return [flow_pin_name $pin]
}

# Points of the sites on a 5 nm grid, nearest to x, y first; at most count of them
proc flow_trunk_points {sites x y count {step 40}} {
  set points {}
  foreach site $sites {
    lassign $site layer x0 y0 x1 y1 via
    set x0 [expr {int(ceil($x0 / 5.0)) * 5}]
    set y0 [expr {int(ceil($y0 / 5.0)) * 5}]
    set x1 [expr {int(floor($x1 / 5.0)) * 5}]
    set y1 [expr {int(floor($y1 / 5.0)) * 5}]
    if {$x0 > $x1 || $y0 > $y1} {
      continue
    }
    set cx [expr {min(max($x, $x0), $x1) / 5 * 5}]
    set cy [expr {min(max($y, $y0), $y1) / 5 * 5}]
    set xs [list $cx]
    for {set value [expr {$cx - $step}]} {$value >= $x0} {incr value -$step} {
      lappend xs $value
    }
    for {set value [expr {$cx + $step}]} {$value <= $x1} {incr value $step} {
      lappend xs $value
    }
    set ys [list $cy]
    for {set value [expr {$cy - $step}]} {$value >= $y0} {incr value -$step} {
      lappend ys $value
    }
    for {set value [expr {$cy + $step}]} {$value <= $y1} {incr value $step} {
      lappend ys $value
    }
    foreach px $xs {
      foreach py $ys {
        lappend points [list [expr {abs($px - $x) + abs($py - $y)}] $px $py $layer $via]
      }
    }
  }
  return [lrange [lsort -integer -index 0 $points] 0 [expr {$count - 1}]]
}

# Landing pads of a via stack at x, y from the pin's layer up to the given layer, as
# {layer rect} items, and the vias from the top down
proc flow_trunk_stack {x y first bottom top} {
  set tech [ord::get_db_tech]
  set vias {}
  set level [[$tech findLayer $bottom] getRoutingLevel]
  set top_level [[$tech findLayer $top] getRoutingLevel]
  set names [lreplace $::flow_trunk_stack 0 0 $first]
  while {$level < $top_level} {
    lappend vias [lindex $names [expr {$level - 1}]]
    incr level
  }
  # The pad under a wide wire of the spine or a tooth is the plain via's
  if {[llength $vias] && [lindex $vias end] eq "Via3_XY_s"} {
    lset vias end Via3_XY
  }
  set pads {}
  foreach name $vias {
    foreach part [[$tech findVia $name] getBoxes] {
      set layer [[$part getTechLayer] getName]
      if {$layer in {Metal2 Metal3 Metal4}} {
        lappend pads [list $layer [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]]
      }
    }
  }
  return [list $pads [lreverse $vias]]
}

proc flow_trunk_pads_free {pads owner} {
  foreach pad $pads {
    if {![flow_trunk_free {*}$pad $::flow_trunk_pad_gap $owner]} {
      return 0
    }
  }
  return 1
}

# Rectangle of a wire of the given width from one point to another
proc flow_trunk_wire {x0 y0 x1 y1 width} {
  set half [expr {$width / 2}]
  return [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
}

# The net's comb, planned against the obstacles, drawn, and added to them
proc flow_trunk_draw {net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set owner [$net getName]
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    error "trunk: $owner has no wiring rule"
  }
  set width [dict create]
  set gap [dict create]
  foreach layer {Metal4 Metal5} {
    set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
    dict set width $layer [$layer_rule getWidth]
    dict set gap $layer [$layer_rule getSpacing]
  }

  # Driver and loads
  set driver ""
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    error "trunk: $owner needs one driver and loads"
  }
  set centres [dict create]
  foreach pin [concat [list $driver] $loads] {
    set sites [flow_trunk_pin_sites $pin]
    set xs {}
    set ys {}
    foreach site $sites {
      lappend xs [expr {([lindex $site 1] + [lindex $site 3]) / 2}]
      lappend ys [expr {([lindex $site 2] + [lindex $site 4]) / 2}]
    }
    dict set centres $pin [list [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}] \
      [expr {[tcl::mathfunc::min {*}$ys] / 2 + [tcl::mathfunc::max {*}$ys] / 2}] $sites]
  }
  set xs [lmap pin [dict keys $centres] {lindex [dict get $centres $pin] 0}]
  set ys [lmap pin [dict keys $centres] {lindex [dict get $centres $pin] 1}]
  set vertical [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  # Along is the spine's axis (index 1 of a point for x, 2 for y), across the teeth's
  if {$vertical} {
    lassign {Metal4 Metal5 2 1} spine_layer tooth_layer along across
  } else {
    lassign {Metal5 Metal4 1 2} spine_layer tooth_layer along across
  }
  set load_xs [lmap pin $loads {lindex [dict get $centres $pin] 0}]
  set load_x [expr {[tcl::mathfunc::min {*}$load_xs] / 2 + [tcl::mathfunc::max {*}$load_xs] / 2}]

  # The driver's point sets the spine's line: nearest to the loads in x and, for a cell, in
  # the middle of its row, clear of the rails' via stacks
  lassign [dict get $centres $driver] driver_x driver_y driver_sites
  if {[string match *dbITerm* $driver]} {
    set driver_y [[[$driver getInst] getBBox] yCenter]
  }
  set plan ""
  foreach candidate [flow_trunk_points $driver_sites $load_x $driver_y 300] {
    lassign $candidate distance driver_px driver_py driver_layer driver_via
    set line [lindex $candidate $across]
    set point [list $driver_px $driver_py]
    if {$driver_layer eq "Metal1"} {
      lassign [flow_trunk_stack $driver_px $driver_py $driver_via Metal1 $spine_layer] pads vias
      if {![flow_trunk_pads_free $pads $owner]} {
        continue
      }
    } else {
      set pads {}
      set vias [expr {$driver_layer eq $spine_layer ? {} : {Via4_XX}}]
    }
    # On a Metal5 spine the driver's own stack takes a via between the layers of the teeth
    set avoid [expr {$vertical ? {} : [list $driver_px]}]
    set teeth [flow_trunk_teeth $owner $loads $centres $line $along $across $spine_layer $tooth_layer $width $gap $pads $avoid]
    if {$teeth eq ""} {
      continue
    }

    # Spine from end to end of the teeth and the driver
    set stops [list [lindex $point [expr {$along - 1}]]]
    foreach tooth $teeth {
      lappend stops [lindex $tooth 0]
    }
    set low [tcl::mathfunc::min {*}$stops]
    set high [tcl::mathfunc::max {*}$stops]
    set spine [expr {$vertical ? [flow_trunk_wire $line $low $line $high [dict get $width Metal4]] : \
      [flow_trunk_wire $low $line $high $line [dict get $width Metal5]]}]
    if {$low < $high && ![flow_trunk_free $spine_layer $spine [dict get $gap $spine_layer] $owner]} {
      continue
    }
    set plan [list $point $vias $pads $teeth [lsort -integer -unique $stops]]
    break
  }
  if {$plan eq ""} {
    error "trunk: no clear comb for $owner"
  }
  flow_trunk_encode $net $plan $vertical $spine_layer $tooth_layer $width
}

# Teeth of a comb whose spine runs on the line: for each load a point on its pin, and the
# tooth from the spine, straight or with a jog past an obstacle. Loads whose points share a
# line share a tooth. Returns {junction runs loads} items, with the runs as the tooth path
# gives them and each load as {pin x y layer vias pads end}; or "" where a load has no clear
# tooth.
proc flow_trunk_teeth {owner loads centres line along across spine_layer tooth_layer width gap driver_pads avoid} {
  set teeth {}
  set taken $driver_pads
  set tooth_width [dict get $width $tooth_layer]
  set tooth_gap [dict get $gap $tooth_layer]
  set clearance [expr {$tooth_width + $tooth_gap}]
  foreach pin [lsort -command [list flow_trunk_by_distance $centres $across $line] $loads] {
    lassign [dict get $centres $pin] centre_x centre_y sites
    set preferred [list $centre_x $centre_y]
    lset preferred [expr {$across - 1}] $line
    # A tooth of the same net nearby is shared where the load's pin reaches its line
    set shared ""
    foreach tooth $teeth {
      set stop [lindex $tooth 1 end 0]
      foreach site $sites {
        if {[lindex $site $along] <= $stop && $stop <= [lindex $site [expr {$along + 2}]]} {
          set shared $stop
        }
      }
    }
    if {$shared ne ""} {
      lset preferred [expr {$along - 1}] $shared
    }
    set found ""
    foreach candidate [flow_trunk_points $sites {*}$preferred 200] {
      lassign $candidate distance px py layer via
      set stop [lindex $candidate $along]
      set end [lindex $candidate $across]
      # Another tooth must be the same line or a full clearance away
      set clash 0
      foreach other $avoid {
        if {abs($other - $stop) < $clearance} {
          set clash 1
        }
      }
      foreach tooth $teeth {
        foreach run [lindex $tooth 1] {
          set other [lindex $run 0]
          if {$other != $stop && abs($other - $stop) < $clearance} {
            set clash 1
          }
        }
      }
      if {$clash} {
        continue
      }
      if {$layer eq "Metal1"} {
        set top [expr {$end == $line ? $spine_layer : $tooth_layer}]
        lassign [flow_trunk_stack $px $py $via Metal1 $top] pads vias
        if {![flow_trunk_pads_free $pads $owner]} {
          continue
        }
        # Pads of two stacks of the net stay a full pad gap apart, or coincide
        set close 0
        foreach pad $pads {
          foreach other $taken {
            if {[lindex $pad 0] eq [lindex $other 0] && [lindex $pad 1] ne [lindex $other 1] && \
                [flow_trunk_near [lindex $pad 1] [lindex $other 1] $::flow_trunk_pad_gap]} {
              set close 1
            }
          }
        }
        if {$close} {
          continue
        }
      } else {
        set pads {}
        set vias [expr {$layer eq $tooth_layer || $end == $line && $layer eq $spine_layer ? {} : {Via4_XX}}]
      }
      set allowed [expr {[string match *dbITerm* $pin] && [[[$pin getInst] getMaster] isBlock] ? [list "block [[$pin getInst] getName]"] : {}}]
      set path [flow_trunk_tooth_path $owner $stop $line $end $along $tooth_layer $spine_layer $width $gap $allowed]
      if {$path eq ""} {
        continue
      }
      set found [concat $path [list [list [list $pin $px $py $layer $vias $pads $end]]]]
      break
    }
    if {$found eq ""} {
      puts "trunk: no clear tooth from $owner to [flow_trunk_pin_name $pin] from the line at $line"
      return ""
    }
    # A tooth on the same line takes the load too, where both run straight on one side
    set merged 0
    for {set index 0} {$index < [llength $teeth]} {incr index} {
      set tooth [lindex $teeth $index]
      lassign [lindex $tooth 1 0] stop first last
      lassign [lindex $found 1 0] new_stop new_first new_last
      if {$stop == $new_stop && [llength [lindex $tooth 1]] == 1 && [llength [lindex $found 1]] == 1 && \
          ($last - $line) * ($new_last - $line) >= 0} {
        set far [expr {abs($new_last - $line) > abs($last - $line) ? $new_last : $last}]
        lset teeth $index 1 [list [list $stop $line $far]]
        lset teeth $index 2 [concat [lindex $tooth 2] [lindex $found 2]]
        set merged 1
      }
    }
    if {!$merged} {
      lappend teeth $found
    }
    foreach pad [lindex $found 2 0 5] {
      lappend taken $pad
    }
  }
  return $teeth
}

proc flow_trunk_near {a b gap} {
  lassign $a x0 y0 x1 y1
  lassign $b a0 b0 a1 b1
  expr {$x0 < $a1 + $gap && $a0 < $x1 + $gap && $y0 < $b1 + $gap && $b0 < $y1 + $gap}
}

proc flow_trunk_by_distance {centres across line a b} {
  set da [expr {abs([lindex [dict get $centres $a] [expr {$across - 1}]] - $line)}]
  set db [expr {abs([lindex [dict get $centres $b] [expr {$across - 1}]] - $line)}]
  return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
}

# A tooth from the spine's line to the load's end across it, as {junction runs}. Straight, it
# leaves the spine at stop and is one run {stop line end} on the tooth's layer. Where that is
# blocked, it leaves the spine at least a wire and a space beside the stop, runs to near the
# load, crosses back on the spine's layer and ends on the load's line: {aside line jog} and
# {stop jog end}.
proc flow_trunk_tooth_path {owner stop line end along tooth_layer spine_layer width gap allowed} {
  set tooth_width [dict get $width $tooth_layer]
  set tooth_gap [dict get $gap $tooth_layer]
  if {$end == $line || [flow_trunk_tooth_free $owner $stop $line $end $along $tooth_layer $tooth_width $tooth_gap $allowed]} {
    return [list $stop [list [list $stop $line $end]]]
  }
  set pitch 480
  set sign [expr {$end > $line ? 1 : -1}]
  foreach step {2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10} {
    set aside [expr {$stop + $step * $pitch}]
    for {set jog [expr {$end - $sign * 420}]} {($jog - $line) * $sign > 840} {incr jog [expr {-$sign * 210}]} {
      if {[flow_trunk_tooth_free $owner $aside $line $jog $along $tooth_layer $tooth_width $tooth_gap {}] && \
          [flow_trunk_tooth_free $owner $stop $jog $end $along $tooth_layer $tooth_width $tooth_gap $allowed] && \
          [flow_trunk_run_free $owner $jog $aside $stop $along $spine_layer [dict get $width $spine_layer] [dict get $gap $spine_layer]]} {
        return [list $aside [list [list $aside $line $jog] [list $stop $jog $end]]]
      }
    }
  }
  return ""
}

proc flow_trunk_tooth_free {owner stop first last along layer width gap allowed} {
  set rect [expr {$along == 1 ? [flow_trunk_wire $stop $first $stop $last $width] : [flow_trunk_wire $first $stop $last $stop $width]}]
  return [flow_trunk_free $layer $rect $gap $owner $allowed]
}

proc flow_trunk_run_free {owner line first last along layer width gap} {
  set rect [expr {$along == 1 ? [flow_trunk_wire $first $line $last $line $width] : [flow_trunk_wire $line $first $line $last $width]}]
  return [flow_trunk_free $layer $rect $gap $owner]
}

# Point of a comb from its coordinates along and across the spine
proc flow_trunk_xy {along first second} {
  return [expr {$along == 1 ? [list $first $second] : [list $second $first]}]
}

proc flow_trunk_encode {net plan vertical spine_layer tooth_layer width} {
  set tech [ord::get_db_tech]
  set owner [$net getName]
  set rule [$net getNonDefaultRule]
  set along [expr {$vertical ? 2 : 1}]
  lassign $plan point driver_vias driver_pads teeth stops
  set line [lindex $point [expr {2 - $along}]]
  set layer_rule [dict create]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    dict set layer_rule $layer [$rule getLayerRule [$tech findLayer $layer]]
  }
  set via4 [$tech findVia Via4_XX]

  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire

  # Spine, with a junction at the driver and at each tooth
  $encoder newPath [$tech findLayer $spine_layer] ROUTED [dict get $layer_rule $spine_layer]
  set junction [dict create]
  foreach stop $stops {
    dict set junction $stop [$encoder addPoint {*}[flow_trunk_xy $along $stop $line]]
  }
  flow_trunk_add $spine_layer [flow_trunk_wire {*}[flow_trunk_xy $along [lindex $stops 0] $line] \
    {*}[flow_trunk_xy $along [lindex $stops end] $line] [dict get $width $spine_layer]] $owner
  foreach pad $driver_pads {
    flow_trunk_add {*}$pad $owner
  }
  if {[llength $driver_vias]} {
    $encoder newPath [dict get $junction [lindex $point [expr {$along - 1}]]] ROUTED [dict get $layer_rule $spine_layer]
    foreach via $driver_vias {
      $encoder addTechVia [$tech findVia $via]
    }
  }

  set raised [dict create]
  foreach tooth $teeth {
    lassign $tooth start runs loads
    set stacks {}
    if {[llength $runs] == 1 && [lindex $runs 0 1] == [lindex $runs 0 2]} {
      # Loads right under the spine take their stacks from it
      foreach load $loads {
        lappend stacks [list [dict get $junction $start] $spine_layer [lindex $load 4]]
      }
    } else {
      if {[dict exists $raised $start]} {
        # The second tooth at a junction, on its other side, starts on the via of the first
        $encoder newPath [$tech findLayer $tooth_layer] ROUTED [dict get $layer_rule $tooth_layer]
        $encoder addPoint {*}[flow_trunk_xy $along $start $line]
      } else {
        $encoder newPath [dict get $junction $start] ROUTED [dict get $layer_rule $spine_layer]
        $encoder addTechVia $via4
        dict set raised $start 1
      }
      set layer $tooth_layer
      foreach run $runs {
        lassign $run stop first last
        if {$layer ne $tooth_layer} {
          $encoder addTechVia $via4
          set layer $tooth_layer
        }
        flow_trunk_add $tooth_layer [flow_trunk_wire {*}[flow_trunk_xy $along $stop $first] \
          {*}[flow_trunk_xy $along $stop $last] [dict get $width $tooth_layer]] $owner
        if {$run ne [lindex $runs end]} {
          set next [lindex $runs [expr {[lsearch -exact $runs $run] + 1}]]
          $encoder addPoint {*}[flow_trunk_xy $along $stop $last]
          $encoder addTechVia $via4
          set layer $spine_layer
          $encoder addPoint {*}[flow_trunk_xy $along [lindex $next 0] $last]
          flow_trunk_add $spine_layer [flow_trunk_wire {*}[flow_trunk_xy $along $stop $last] \
            {*}[flow_trunk_xy $along [lindex $next 0] $last] [dict get $width $spine_layer]] $owner
          continue
        }
        # The last run stops at each of its loads, nearest first
        foreach load [lsort -command [list flow_trunk_by_end $first] $loads] {
          set end [lindex $load 6]
          if {$end == $first} {
            lappend stacks [list [dict get $junction $start] $spine_layer [lindex $load 4]]
          } else {
            lappend stacks [list [$encoder addPoint {*}[flow_trunk_xy $along $stop $end]] $tooth_layer [lindex $load 4]]
          }
        }
      }
    }
    foreach stack $stacks {
      lassign $stack from layer vias
      if {[llength $vias]} {
        $encoder newPath $from ROUTED [dict get $layer_rule $layer]
        foreach via $vias {
          $encoder addTechVia [$tech findVia $via]
        }
      }
    }
    foreach load $loads {
      foreach pad [lindex $load 5] {
        flow_trunk_add {*}$pad $owner
      }
    }
  }
  $encoder end
}

proc flow_trunk_by_end {first a b} {
  set da [expr {abs([lindex $a 6] - $first)}]
  set db [expr {abs([lindex $b 6] - $first)}]
  return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
}

# The trunk's nets drawn as combs, with a report of their segments
proc flow_draw_trunk {patterns name} {
  set block [ord::get_db_block]
  flow_trunk_obstacles
  set names [flow_trunk_nets $patterns]
  foreach net_name $names {
    flow_trunk_draw [$block findNet $net_name]
  }
  flow_trunk_report $names $name
  return $names
}

