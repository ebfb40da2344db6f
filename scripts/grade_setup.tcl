#!/usr/bin/env tclsh
# Long-life grade: derates and design limits from the kit's Liberty
#
#   tclsh scripts/grade_setup.tcl [SDC_FRAGMENT] [TABLE]    (make grade)
#
# Writes constraints/grade.sdc and doc/grade_limits.rst unless named.

set sdc_file   [expr {[llength $argv] > 0 ? [lindex $argv 0] : "constraints/grade.sdc"}]
set table_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "doc/grade_limits.rst"}]

# Grade
set ocv        0.05
set aging      0.06
set clock_slew 0.4
set data_slew  0.9
set cap_share  0.8
if {$cap_share >= 1} {
  error "grade: the capacitance share must be below 1"
}

# Kit views by corner role
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set roles {slow typical fast}
set cell_corner   {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set memory_corner {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
set memories {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Liberty reader: units, library defaults, and each pin's direction, clock flag and limits.
# Only a cell's own pin and bus groups count, not those of a test_cell or those inside a bus.
# Anything it cannot read stops the script.
proc read_liberty {path} {
  if {![file readable $path]} {
    error "grade: cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text

  set library [dict create file [file tail $path] pins {}]
  set stack {}
  set cell ""
  set pin ""
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^(\w+)\s*\(([^\{]*)\)\s*\{(.*)$} $line -> group name rest]} {
      set name [string trim $name {" }]
      lappend stack $group
      if {$group eq "cell"} {
        set cell $name
      } elseif {$group in {pin bus} && [lindex $stack end-1] eq "cell"} {
        set pin $name
        set pin_depth [llength $stack]
        dict set library pins $cell $pin {}
      }
      set line $rest
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;} $line -> key value]} {
      set value [string trim $value]
      switch -- $key {
        time_unit - capacitive_load_unit {
          dict set library $key $value
        }
        default_max_transition - default_max_capacitance {
          if {![string is double -strict $value]} {
            error "grade: [file tail $path]:$number: $key '$value' is not a number"
          }
          dict set library $key $value
        }
        direction - clock - max_transition - max_capacitance {
          if {$pin ne "" && [llength $stack] == $pin_depth} {
            if {$key in {max_transition max_capacitance} && ![string is double -strict $value]} {
              error "grade: [file tail $path]:$number: $key '$value' of $cell/$pin is not a number"
            }
            dict set library pins $cell $pin $key $value
          }
        }
      }
    }
    if {[regexp {^capacitive_load_unit\s*\(\s*([^)]*)\)} $line -> value]} {
      dict set library capacitive_load_unit [string map {" " ""} $value]
    }
    foreach brace [regexp -all -inline {\}} $line] {
      if {![llength $stack]} {
        error "grade: [file tail $path]:$number: unbalanced braces"
      }
      if {$pin ne "" && [llength $stack] == $pin_depth} {
        set pin ""
      }
      if {[lindex $stack end] eq "cell"} {
        set cell ""
      }
      set stack [lrange $stack 0 end-1]
    }
  }
  if {[llength $stack]} {
    error "grade: [file tail $path]: ends inside a [lindex $stack end] group"
  }
  foreach {key expected} {time_unit 1ns capacitive_load_unit 1,pf} {
    if {![dict exists $library $key] || [dict get $library $key] ne $expected} {
      error "grade: [file tail $path]: $key must be $expected"
    }
  }
  if {![dict size [dict get $library pins]]} {
    error "grade: [file tail $path]: no pins found"
  }
  return $library
}

# The pin's limit, or the library default that stands for it
proc pin_limit {library cell pin key} {
  set attributes [dict get $library pins $cell $pin]
  if {[dict exists $attributes $key]} {
    return [dict get $attributes $key]
  }
  if {![dict exists $library default_$key]} {
    error "grade: [dict get $library file]: $cell/$pin has no $key and the library no default"
  }
  return [dict get $library default_$key]
}

# Limits of one library by pin class: output capacitance, data input and clock input transition
proc limit_classes {library} {
  set classes {}
  dict for {cell pins} [dict get $library pins] {
    dict for {pin attributes} $pins {
      if {![dict exists $attributes direction]} {
        continue
      }
      set direction [dict get $attributes direction]
      set clock [expr {[dict exists $attributes clock] && [dict get $attributes clock] eq "true"}]
      if {$direction eq "output"} {
        dict lappend classes capacitance [pin_limit $library $cell $pin max_capacitance]
      } elseif {$direction eq "input"} {
        dict lappend classes [expr {$clock ? "clock_slew" : "data_slew"}] [pin_limit $library $cell $pin max_transition]
      }
    }
  }
  foreach class {capacitance clock_slew data_slew} {
    if {![dict exists $classes $class]} {
      error "grade: [dict get $library file]: no pin of class $class"
    }
  }
  return $classes
}

# Each output pin's own capacitance limit
proc output_limits {library} {
  set limits {}
  dict for {cell pins} [dict get $library pins] {
    dict for {pin attributes} $pins {
      if {[dict exists $attributes direction] && [dict get $attributes direction] eq "output"} {
        dict set limits $pin [pin_limit $library $cell $pin max_capacitance]
      }
    }
  }
  return $limits
}

proc counts {values} {
  set found {}
  foreach value $values {
    dict incr found [format %g $value]
  }
  return [lsort -real -stride 2 -index 0 $found]
}

proc join_values {values} {
  return [join [lmap value [lsort -real -unique $values] {format %g $value}] ", "]
}

# Read every view
foreach role $roles {
  set path $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corner $role].lib
  set cells($role) [read_liberty $path]
  set cell_classes($role) [limit_classes $cells($role)]
  foreach memory $memories {
    set path $kit/sg13g2_sram/lib/${memory}_[dict get $memory_corner $role].lib
    set library [read_liberty $path]
    set memory_libraries($role,$memory) $library
    set memory_classes($role,$memory) [limit_classes $library]
    dict for {pin limit} [output_limits $library] {
      if {![info exists memory_outputs($memory,$pin)] || $limit < $memory_outputs($memory,$pin)} {
        set memory_outputs($memory,$pin) $limit
      }
    }
  }
}

# Derived limits, tighter than the kit's at every corner or the script stops
set smallest_cap {}
foreach role $roles {
  lappend smallest_cap {*}[dict get $cell_classes($role) capacitance]
  foreach {name grade} [list default_max_transition $data_slew default_max_transition $clock_slew] {
    set kit_value [dict get $cells($role) $name]
    if {$grade >= $kit_value} {
      error "grade: $role: a limit of $grade ns does not tighten the kit's $name of $kit_value ns"
    }
  }
}
set max_cap [expr {round($cap_share * [tcl::mathfunc::min {*}$smallest_cap] * 1e4) / 1e4}]
foreach role $roles {
  foreach limit [dict get $cell_classes($role) capacitance] {
    if {$max_cap > $cap_share * $limit + 1e-9} {
      error "grade: $role: $max_cap pF is above [expr {$cap_share * 100}]% of an output limit of $limit pF"
    }
  }
}

# Memory outputs whose own limit, at the grade's share, lies below the design's limit. The timer
# takes no limit on a single pin, so these are listed for the layout flow and the project's check.
set pin_limits {}
foreach memory $memories {
  foreach name [lsort [array names memory_outputs $memory,*]] {
    set pin [lindex [split $name ,] 1]
    set limit [expr {round($cap_share * $memory_outputs($name) * 1e4) / 1e4}]
    if {$limit < $max_cap} {
      dict set pin_limits $memory $pin $limit
    }
  }
}

set slow_late [format %.2f [expr {1 + $ocv + $aging}]]
set plain_late [format %.2f [expr {1 + $ocv}]]
set early [format %.2f [expr {1 - $ocv}]]

# SDC fragment
set corner_names [join [lmap role $roles {dict get $cell_corner $role}] ", "]
set sdc [open $sdc_file w]
puts $sdc "# Generated by scripts/grade_setup.tcl from the kit's Liberty ($corner_names). Do not edit."
puts $sdc ""
puts $sdc "# Corner of this run"
puts $sdc "# The flow and sign-off set SIGNOFF_ROLE for each run. A tool that sets nothing, such as synthesis, gets the slow corner."
puts $sdc "set grade_role slow"
puts $sdc "if {\[info exists ::env(SIGNOFF_ROLE)\] && \$::env(SIGNOFF_ROLE) ne \"\"} {"
puts $sdc "  set grade_role \$::env(SIGNOFF_ROLE)"
puts $sdc "}"
puts $sdc ""
puts $sdc "# Derates"
puts $sdc "# Late cell delays carry [format %g [expr {$aging * 100}]]% end-of-life aging on top of [format %g [expr {$ocv * 100}]]% OCV at the slow corner only, so hold is aged there and unaged at the fast corner."
puts $sdc "switch -- \$grade_role {"
puts $sdc "  slow    { set grade_late_cell $slow_late }"
puts $sdc "  typical { set grade_late_cell $plain_late }"
puts $sdc "  fast    { set grade_late_cell $plain_late }"
puts $sdc "  default { error \"grade.sdc: unknown corner role '\$grade_role'\" }"
puts $sdc "}"
puts $sdc "set_timing_derate -early -cell_delay $early"
puts $sdc "set_timing_derate -late -cell_delay \$grade_late_cell"
puts $sdc "set_timing_derate -early -net_delay $early"
puts $sdc "set_timing_derate -late -net_delay $plain_late"
puts $sdc ""
puts $sdc "# Transition"
puts $sdc "set_max_transition $data_slew \[current_design\]"
puts $sdc "# The timer holds the clock pins of the propagated tree to the -clock_path limit, and the project's"
puts $sdc "# clock check reads it off the tree too"
puts $sdc "set_max_transition -clock_path $clock_slew \[all_clocks\]"
puts $sdc ""
puts $sdc "# Capacitance"
puts $sdc "# OpenSTA ignores set_max_capacitance on pins and refuses it on cells. The limit is therefore one value for"
puts $sdc "# the design, [expr {round($cap_share * 100)}]% of the smallest standard-cell output limit and no more than [expr {round($cap_share * 100)}]% of any cell's own."
puts $sdc "set_max_capacitance $max_cap \[current_design\]"
if {[dict size $pin_limits]} {
  puts $sdc "# Memory outputs whose own limit is below the design's get [expr {round($cap_share * 100)}]% of it. Since the timer ignores"
  puts $sdc "# a limit on a pin, the layout flow sets these on the pins for its repairs, and the project's"
  puts $sdc "# capacitance check holds the routed loads to them."
  puts $sdc "set grade_pin_capacitance {"
  dict for {memory pins} $pin_limits {
    puts $sdc "  $memory {[join [dict map {pin limit} $pins {format %g $limit}] " "]}"
  }
  puts $sdc "}"
}
close $sdc

# Table of each tightened limit against the kit's value
proc table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {[llength $widths] <= $column} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  set first 1
  foreach row $rows {
    set column 0
    lappend lines [string trimright [join [lmap cell $row {
      set text [format %-*s [lindex $widths $column] $cell]
      incr column
      set text
    }] " "]]
    if {$first} {
      lappend lines $rule
      set first 0
    }
  }
  lappend lines $rule
  return [join $lines "\n"]
}

proc by_corner {values} {
  lassign $values slow typical fast
  if {$slow eq $typical && $typical eq $fast} {
    return [list $slow $slow $slow]
  }
  return $values
}

set rows [list [list Limit Slow Typical Fast Grade]]
lappend rows [list "Late cell derate" 1.00 1.00 1.00 "$slow_late at slow, $plain_late at typical and fast"]
lappend rows [list "Early cell derate" 1.00 1.00 1.00 $early]
lappend rows [list "Late net derate" 1.00 1.00 1.00 $plain_late]
lappend rows [list "Early net derate" 1.00 1.00 1.00 $early]
foreach {class label grade} [list clock_slew "Transition at clock inputs (ns)" $clock_slew data_slew "Transition at data inputs (ns)" $data_slew] {
  lappend rows [list $label {*}[lmap role $roles {join_values [dict get $cell_classes($role) $class]}] $grade]
}
set cap_rows {}
foreach role $roles {
  foreach {limit count} [counts [dict get $cell_classes($role) capacitance]] {
    dict set cap_rows $limit $role $count
  }
}
foreach limit [lsort -real [dict keys $cap_rows]] {
  set share [expr {round(100.0 * $max_cap / $limit)}]
  set pins [lmap role $roles {expr {[dict exists $cap_rows $limit $role] ? [dict get $cap_rows $limit $role] : 0}}]
  lappend rows [list "Capacitance of [lindex $pins 0] cell outputs (pF)" {*}[lmap role $roles {format %g $limit}] "$max_cap ($share%)"]
}
foreach memory $memories {
  foreach {class label grade} [list clock_slew "clock input transition (ns)" $clock_slew data_slew "input transition (ns)" $data_slew capacitance "output capacitance (pF)" $max_cap] {
    if {$class eq "capacitance" && [dict exists $pin_limits $memory]} {
      set groups {}
      dict for {pin limit} [dict get $pin_limits $memory] {
        dict lappend groups $limit $pin
      }
      dict for {limit pins} $groups {
        set values [lmap role $roles {join_values [lmap pin $pins {dict get [output_limits $memory_libraries($role,$memory)] $pin}]}]
        lappend rows [list "$memory [join $pins {, }] capacitance (pF)" {*}$values "$limit ([expr {round($cap_share * 100)}]%)"]
      }
      continue
    }
    set values [lmap role $roles {join_values [dict get $memory_classes($role,$memory) $class]}]
    set below 0
    set above 0
    foreach role $roles {
      foreach limit [dict get $memory_classes($role,$memory) $class] {
        if {$limit < $grade} { incr below } else { incr above }
      }
    }
    if {!$above} {
      set binding "kit's value binds"
    } elseif {!$below} {
      set binding $grade
    } else {
      set binding "$grade, or the kit's where lower"
    }
    lappend rows [list "$memory $label" {*}$values $binding]
  }
}

set doc [open $table_file w]
puts $doc ".. Generated by scripts/grade_setup.tcl (make grade) from the kit's Liberty. Do not edit."
puts $doc ""
puts $doc "Grade limits"
puts $doc "============"
puts $doc ""
puts $doc "The long-life grade only tightens the kit's limits. The table gives each limit"
puts $doc "as the kit's Liberty states it at the slow ([dict get $cell_corner slow]), typical"
puts $doc "([dict get $cell_corner typical]) and fast ([dict get $cell_corner fast]) corners,"
puts $doc "and the value that constraints/grade.sdc sets in its place. Derates are factors"
puts $doc "on delay, and the kit has none. Hold is checked with the slow corner's aged"
puts $doc "derates and with the fast corner's unaged ones. Where the kit's own transition"
puts $doc "limit is already below the grade, as at the memories' pins, the timer keeps the kit's."
puts $doc ""
puts $doc [table $rows]
puts $doc ""
puts $doc "The design's capacitance limit is one value, because the timer applies no"
puts $doc "limit set on a single pin. It is [expr {round($cap_share * 100)}]% of the smallest standard-cell output limit,"
puts $doc "and so a larger share of no cell's own limit."
if {[dict size $pin_limits]} {
  puts $doc ""
  puts $doc "The memories' read-data outputs have a limit of their own below the design's, and"
  puts $doc "constraints/grade.sdc lists each with [expr {round($cap_share * 100)}]% of that limit (grade_pin_capacitance)."
  puts $doc "The layout flow sets it on each such pin, so that its repairs buffer a net that"
  puts $doc "exceeds it, and the project's capacitance check (make check-capacitance) holds"
  puts $doc "the routed partition's loads on those pins to it at the slow corner."
}
puts $doc ""
puts $doc "The timer holds the clock pins of the propagated tree to the clock limit of"
puts $doc "$clock_slew ns (the routed top's first tree showed a 0.413 ns edge at a clock gate's"
puts $doc "first buffer flagged against it), and the project's clock check reads the"
puts $doc "clock slew off the built tree at the slow corner as well."
close $doc

puts "grade: wrote $sdc_file and $table_file (late cell derate $slow_late at slow, max capacitance $max_cap pF)"
