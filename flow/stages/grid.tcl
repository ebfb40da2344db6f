# Power grid
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

flow_open 3_scan

source flow/$env(FLOW_LEVEL)/grid.tcl

flow_save 4_grid
