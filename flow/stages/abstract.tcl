# Placed partition abstract: LEF and the timing view of one corner, an estimate until the partition is routed
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

# The port drivers stay out of the view's arcs, because the top's own cells drive its pins
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}

flow_open 7_place
estimate_parasitics -placement
set note "Estimate from the placed $env(FLOW_LEVEL) (7_place) at the $flow_corner corner, with estimated wires and ideal clocks, written by flow/stages/abstract.tcl. It stands until the partition is routed."

set lef $flow_dir/abstract/$env(FLOW_LEVEL).lef
set lib $flow_dir/abstract/$env(FLOW_LEVEL)_$flow_corner.lib
write_timing_model -library_name $env(FLOW_LEVEL)_$flow_corner $lib
set written [list $lib "/* $note */"]
if {$flow_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $lef
  lappend written $lef "# $note"
}

# Each view says what it is: the placed partition with estimated wires and ideal clocks.
# The Liberty file carries it in the library's comment attribute too.
foreach {file comment} $written {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[file extension $file] eq ".lib"} {
    set text [regsub {comment : "";} $text "comment : \"$note\";"]
  }
  set channel [open $file w]
  puts $channel $comment
  puts -nonewline $channel $text
  close $channel
}
