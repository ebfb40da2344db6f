# Partition abstract: LEF and the timing view of one corner
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

# The port drivers stay out of the view's arcs, because the top's own cells drive its pins
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}

# From the routed partition the view has its clock tree and extracted wires, and from the
# placed one estimated wires and ideal clocks
set source $env(FLOW_ABSTRACT_FROM)
if {$source eq "final"} {
  set ::clock_tree_built 1
  flow_open final
  read_spef $flow_dir/abstract/final_$flow_corner.spef
  set note "Routed $env(FLOW_LEVEL) at the $flow_corner corner, with its clock tree and extracted wires, written by flow/stages/abstract.tcl."
} else {
  flow_open $source
  estimate_parasitics -placement
  set note "Estimate from the placed $env(FLOW_LEVEL) ($source) at the $flow_corner corner, with estimated wires and ideal clocks, written by flow/stages/abstract.tcl. It stands until the partition is routed."
}

# The grade's derates stay set while the view is written. Its setup and hold arcs then carry them,
# because the parent's derates reach no check arc. Its delay arcs come out without derates, and
# the parent derates them as it does every cell.
set lef $flow_dir/abstract/$env(FLOW_LEVEL).lef
set lib $flow_dir/abstract/$env(FLOW_LEVEL)_$flow_corner.lib
write_timing_model -library_name $env(FLOW_LEVEL)_$flow_corner $lib
set lib_note "$note Setup and hold arcs carry the grade's derates of this corner, and delay arcs none."
set written [list $lib "/* $lib_note */"]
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
    set text [regsub {comment : "";} $text "comment : \"$lib_note\";"]
  }
  set channel [open $file w]
  puts $channel $comment
  puts -nonewline $channel $text
  close $channel
}
