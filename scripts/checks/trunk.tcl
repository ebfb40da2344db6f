# Layer and width of every trunk clock segment of one routed level
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $env(CHECK_SRAMS) {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
foreach lef $env(CHECK_BLOCK_LEFS) {
  read_lef $lef
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set level $env(CHECK_LEVEL)
set trunk_layers $env(CHECK_TRUNK_LAYERS)
set stub_limit $env(CHECK_STUB_UM)

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

set root [$block findBTerm $env(CHECK_ROOT)]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
  error "trunk: no net on port $env(CHECK_ROOT)"
}

# Trunk nets
# With end pins given (the partitions' clock pins at the top), the trunk is every net on a path from
# the root to them. Without, it runs from the root through single loads to the first net that branches.
set trunk {}
if {$env(CHECK_TRUNK_ENDS) ne ""} {
  set ends {}
  foreach name $env(CHECK_TRUNK_ENDS) {
    lassign [split $name /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "trunk: no pin $name"
    }
    lappend ends [$inst findITerm $pin_name]
  }
  set parent([[$root getNet] getName]) ""
  set queue [list [$root getNet]]
  set reached {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [input_loads $net] {
      if {$iterm in $ends} {
        lappend reached $iterm $net
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach next [output_nets $inst] {
        if {![info exists parent([$next getName])]} {
          set parent([$next getName]) $net
          lappend queue $next
        }
      }
    }
  }
  set found {}
  foreach {iterm net} $reached {
    lappend found $iterm
    while {$net ne ""} {
      if {$net ni $trunk} {
        lappend trunk $net
      }
      set net $parent([$net getName])
    }
  }
  foreach iterm $ends {
    if {$iterm ni $found} {
      error "trunk: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not reached from $env(CHECK_ROOT)"
    }
  }
} else {
  set net [$root getNet]
  while {1} {
    lappend trunk $net
    set loads [input_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set next [output_nets $inst]
    if {[[$inst getMaster] isSequential] || [llength $next] != 1} {
      break
    }
    set net [lindex $next 0]
  }
}

# Segments
# A wire below the trunk layers is allowed only as a short stub to a cell pin, which the router
# must reach on Metal1 or Metal2.
set report [open $env(CHECK_REPORT) w]
puts $report [format "%-8s %-40s %-8s %8s %8s %10s %s" level net layer width_um rule_um length_um verdict]
set segments 0
set faults 0
foreach net $trunk {
  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $report [format "%-8s %-40s unrouted" $level [$net getName]]
    incr faults
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      set name [$layer getName]
      set width [expr {min([$shape getDX], [$shape getDY]) / double($unit)}]
      set length [expr {max([$shape getDX], [$shape getDY]) / double($unit)}]
      set default_width [expr {[$layer getWidth] / double($unit)}]
      set spacing_ok 0
      set rule_width "-"
      if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          set rule_width [expr {[$layer_rule getWidth] / double($unit)}]
          set spacing_ok [expr {[$layer_rule getSpacing] >= 2 * [$layer getSpacing]}]
        }
      }
      if {$name ni $trunk_layers} {
        set verdict [expr {$length <= $stub_limit ? "stub" : "wrong layer"}]
      } elseif {$width < 2 * $default_width - 1e-6} {
        set verdict "narrow"
      } elseif {!$spacing_ok} {
        set verdict "single spacing"
      } else {
        set verdict "ok"
      }
      if {$verdict ni {ok stub}} {
        incr faults
      }
      incr segments
      puts $report [format "%-8s %-40s %-8s %8.3f %8s %10.2f %s" $level [$net getName] $name $width $rule_width $length $verdict]
    }
  }
}
close $report
puts "TRUNK $level [llength $trunk] $segments $faults"
