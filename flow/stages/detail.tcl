# Buffer trees, repair and detailed placement
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

flow_open 6_stitch

# The fences have steered the global placement. Repair buffers join no group, and legalizing
# would push every buffer inside a fence out to its edge, so the fences go before repair.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffers from synthesis and placement go, so that the trees and edits see the plain nets.
# Each port that switches then gets a buffer of its own, so its load and drive are one cell's.
remove_buffers
buffer_ports

# Resets and scan_en reach thousands of flops. Repair alone strings their buffers into long
# chains that miss recovery, so each gets a balanced tree, and repair may only add repeaters
# to it before the tree is held. The tie cells of registers without a reset are copied beside
# their loads instead, since a tree below a tie cell is sized as a constant net.
flow_split_tie_nets $tree_fanout
set roots [flow_tree_nets {RESET_B SCE} $tree_minimum_loads]
foreach net $roots {
  lassign [flow_buffer_tree $net $tree_buffer $tree_fanout] levels buffers
  puts "detail: tree of [$net getName], $levels levels, $buffers buffers"
}
source flow/$env(FLOW_LEVEL)/eco.tcl
estimate_parasitics -placement
repair_design -case_ports
proc held_tree_nets {roots} {
  set nets {}
  foreach net $roots {
    lappend nets {*}[lmap member [flow_tree_members $net] {get_nets [$member getName]}]
  }
  return $nets
}
set_dont_touch [held_tree_nets $roots]

repair_timing -setup -setup_margin 0.0

# Timing repair leaves some slews and loads beyond the limits, so the design is repaired once more
repair_design -case_ports

detailed_placement

# Legalizing moves repair buffers out of the fences, so timing and limits are repaired again on
# the legal places, twice, because the second limit repair costs some of the first timing repair.
# The trees are let go for the limit repairs alone, since legalizing can leave a tree buffer just
# over its load limit, and those repairs add only repeaters.
foreach round {1 2} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.0
  unset_dont_touch [held_tree_nets $roots]
  repair_design -case_ports
  set_dont_touch [held_tree_nets $roots]
  detailed_placement
}
check_placement -verbose

flow_save 7_place
write_verilog $flow_dir/7_place.v
