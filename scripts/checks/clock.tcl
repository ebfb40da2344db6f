# Insertion delay, skew and clock slew through the hierarchy, at one corner
source scripts/checks/flat_load.tcl
set_propagated_clock [all_clocks]
set report [open $env(CHECK_REPORT) w]

proc drives_clock {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

proc sink_group {name} {
  if {[regexp {/[AB]_CLK$} $name]} {
    set kind sram
  } else {
    set kind register
  }
  if {[regexp {^(u_link[0-9]+)/} $name -> partition]} {
    return "$partition $kind"
  }
  return "top $kind"
}

# Sinks of each clock: register and SRAM clock pins. Clock gates and dividers pass the clock on,
# so they are part of the tree and not sinks.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set latest ""
  set earliest ""
  set count 0
  set unclocked 0
  array unset group_min
  array unset group_max
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[drives_clock [get_cells -of_objects $pin]]} {
      continue
    }
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      incr unclocked
      puts $report "$clock_name: no arrival at $name"
      continue
    }
    incr count
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
    set group [sink_group $name]
    if {![info exists group_max($group)] || $arrival > $group_max($group)} {
      set group_max($group) $arrival
    }
    if {![info exists group_min($group)] || $arrival < $group_min($group)} {
      set group_min($group) $arrival
    }
  }
  if {$count == 0} {
    error "clock: $clock_name reaches no sink"
  }

  # Skew is the spread of the late arrivals, so the derates that the timing checks carry are not counted twice
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts $report [format "%s: %d sinks, insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
    $clock_name $count $insertion [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1] $skew]
  foreach group [lsort [array names group_max]] {
    puts $report [format "  %-18s %.3f to %.3f ns" $group $group_min($group) $group_max($group)]
  }
  puts [format "CLOCK %s %d %.3f %.3f %d" $clock_name $count $insertion $skew $unclocked]
}

# Slew on every pin of the clock networks, tree buffers and gates included
set worst 0.0
set worst_pin ""
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {![llength [get_property $pin clocks]]} {
    continue
  }
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $env(CHECK_SLEW_LIMIT)} {
    puts $report [format "slew %.3f ns at %s" $slew [get_full_name $pin]]
  }
}
puts $report [format "clock slew: %d pins, worst %.3f ns at %s" $pins $worst $worst_pin]
close $report
puts [format "SLEW %d %.3f %s" $pins $worst $worst_pin]
