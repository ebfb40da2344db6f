# Worst setup and hold of the top's own paths and of those across the partitions' edges, one mode
# at one corner, with the partitions flat or as their Liberty views
set corner $env(CHECK_CORNER)
set mode $env(CHECK_MODE)
set partitions $env(CHECK_PARTITIONS)

if {$env(CHECK_LINK_LIBERTY) eq ""} {
  source scripts/checks/flat_load.tcl
} else {
  set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
  set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typical typ_1p20V_25C} $corner]
  read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty $env(CHECK_LINK_LIBERTY)
  read_verilog $env(CHECK_TOP_NETLIST)
  link_design $env(CHECK_TOP)
  read_spef $env(CHECK_TOP_SPEF)
  set ::env(SIGNOFF_ROLE) $corner
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $env(CHECK_SDC)
}

# Paths that end in the top, and paths through a partition's pins. A path that stays inside one
# partition is the partition's own and has no arc in its view. Paths from or to a port of the top
# are kept apart, because their budgets count from the register at the mean clock arrival, and
# that register is another one when the partitions' registers are hidden in their views.
set endpoints [all_outputs]
foreach pin [all_registers -data_pins] {
  if {![regexp {^u_link[0-9]+/} [get_full_name $pin]]} {
    lappend endpoints $pin
  }
}
set edges [get_pins -quiet [lmap name $partitions {string cat $name /*}]]

proc is_port {pin} {
  return [expr {[get_ports -quiet [get_full_name $pin]] ne ""}]
}

# Worst slack of the register paths and of the port paths among the worst paths of each group
proc worst {side selection} {
  set worst [dict create registers "" ports ""]
  foreach path [find_timing_paths -path_delay $side -group_path_count 500 -endpoint_path_count 1 -sort_by_slack {*}$selection] {
    set kind [expr {[is_port [get_property $path startpoint]] || [is_port [get_property $path endpoint]] ? "ports" : "registers"}]
    set slack [get_property $path slack]
    if {[dict get $worst $kind] eq "" || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
  }
  return $worst
}

set report [open $env(CHECK_REPORT) w]
puts $report "mode $mode, corner $corner, partitions [expr {$env(CHECK_LINK_LIBERTY) eq "" ? "flat" : "as Liberty views"}]"
close $report
set results {}
foreach side {max min} {
  foreach kind {registers ports} {
    set slacks {}
    foreach selection [list [list -to $endpoints] [list -through $edges]] {
      set value [dict get [worst $side $selection] $kind]
      if {$value ne ""} {
        lappend slacks $value
      }
    }
    if {![llength $slacks]} {
      error "views: no $side path of $kind in the top or across a partition's edge"
    }
    lappend results [format %.3f [tcl::mathfunc::min {*}$slacks]]
  }
  report_checks -path_delay $side -to $endpoints -group_path_count 2 -digits 3 >> $env(CHECK_REPORT)
  report_checks -path_delay $side -through $edges -group_path_count 2 -digits 3 >> $env(CHECK_REPORT)
}
puts "EDGE $mode $corner [join $results] [llength $edges]"
