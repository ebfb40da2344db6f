# Checks on the partition after global placement: constraints, macros and supplies
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

flow_open 6_stitch

# Endpoints without a constraint show in the log
check_setup -verbose -unconstrained_endpoints

set block [ord::get_db_block]
set core [$block getCoreArea]
set faults {}

# Macros: placed, fixed, inside the core, on the grid and clear of each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 || $y % 5} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set o [$other getBBox]
    if {$other ne $inst && [$o xMax] > [$box xMin] && [$o xMin] < [$box xMax] && [$o yMax] > [$box yMin] && [$o yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin of every instance on a supply net with wires, and the grid joined
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [llength [$net getSWires]] == 0} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on the grid"
    }
  }
}
# Cells are not on their rows before detailed placement, so the grid is checked with the macros alone
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "grid of $net: $message"
  }
}

set report [open [flow_report ci.rpt] w]
puts $report "macros [llength $macros]"
foreach fault $faults {
  puts $report "FAULT $fault"
}
puts $report [expr {[llength $faults] ? "layout checks FAIL ([llength $faults] faults)" : "layout checks PASS"}]
close $report
if {[llength $faults]} {
  exit 1
}
