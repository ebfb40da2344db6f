# Clock tree on the placed level
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

flow_open_scenes 7_place
estimate_parasitics -placement

source flow/$env(FLOW_LEVEL)/clock.tcl
detailed_placement

flow_save 10_tree
