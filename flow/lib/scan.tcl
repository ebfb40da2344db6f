# Scan replacement and stitching on the database

# Plain flop and its scan twin of the same drive
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Swap every plain flop for its scan twin in place, with SCE on scan_en and SCD on its own Q
proc scan_replace {enable_port} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net $enable_port]
  set twin [dict create {*}$scan_twins]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twin $master]} {
      continue
    }
    set name [$inst getName]
    set scan_master [$db findMaster [dict get $twin $master]]
    $inst rename "${name}__plain"
    set scan [odb::dbInst_create $block $scan_master $name]
    $scan setLocation {*}[$inst getLocation]
    $scan setOrient [$inst getOrient]
    $scan setPlacementStatus [$inst getPlacementStatus]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    [$scan findITerm SCE] connect $enable
    [$scan findITerm SCD] connect [scan_output_net $scan Q]
    incr swapped
  }
  return $swapped
}

# Net driven by a tie cell, directly or through buffers and inverters
proc scan_constant_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set input [[$inst findITerm A] getNet]
      return [expr {$input ne "NULL" && [scan_constant_net $input]}]
    }
    return 0
  }
  return 0
}

# Clock gates that synthesis inferred have their test enable tied low. They are moved onto
# scan_en, or the registers behind them would get no clock in shift.
proc scan_gate_enables {enable_port} {
  set enable [scan_port_net $enable_port]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    if {$net eq "NULL" || [scan_constant_net $net]} {
      if {$net ne "NULL"} {
        $pin disconnect
      }
      $pin connect $enable
      incr moved
    }
  }
  return $moved
}

# Port or instance at the root of a clock net, through buffers, inverters and clock gates
proc scan_clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return [$inst getName]
    }
    return [scan_clock_root [$next getNet]]
  }
  return "undriven"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Serpentine order over horizontal bands of the given height
proc scan_order {flops band} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $unit))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A chain never ends on a synchronizer's first stage: it swaps with the flop before it
proc scan_fix_end {chain patterns} {
  set last [expr {[llength $chain] - 1}]
  foreach pattern $patterns {
    if {[string match $pattern [[lindex $chain $last] getName]]} {
      set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
      break
    }
  }
  return $chain
}

proc scan_connect_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    } elseif {[$old getName] eq $port} {
      $old rename "[string map {[ _ ] {}} $port]_constant"
    }
  }
  $bterm connect $net
}

# Stitch each clock domain's flops into its chains by location. Each domain is a clock root
# with the indexes of its chains, and the result gives each chain's length.
proc scan_stitch {domains band last_excluded} {
  set by_root [dict create]
  foreach inst [scan_flops] {
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    dict lappend by_root $root $inst
  }
  set lengths {}
  foreach domain $domains {
    lassign $domain root chains
    if {![dict exists $by_root $root]} {
      error "scan: no flops on clock $root"
    }
    set flops [scan_order [dict get $by_root $root] $band]
    dict unset by_root $root
    set count [llength $chains]
    set total [llength $flops]
    for {set k 0} {$k < $count} {incr k} {
      set first [expr {$k * $total / $count}]
      set last [expr {($k + 1) * $total / $count - 1}]
      set chain [scan_fix_end [lrange $flops $first $last] $last_excluded]
      set index [lindex $chains $k]
      set previous [scan_port_net "scan_in\[$index\]"]
      foreach inst $chain {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [scan_output_net $inst Q]
      }
      scan_connect_output "scan_out\[$index\]" $previous
      lappend lengths $index [llength $chain]
    }
  }
  if {[dict size $by_root] > 0} {
    error "scan: flops on clocks without chains: [dict keys $by_root]"
  }
  return $lengths
}
