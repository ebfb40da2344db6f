# First global placement
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

flow_open 4_grid

remove_buffers
global_placement -density $place_density -timing_driven

flow_save 5_global
