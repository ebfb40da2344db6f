# Floorplan: die, rows, tracks, macros and pins
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

flow_read_lef
flow_read_liberty
read_verilog $env(FLOW_NETLIST)
link_design $env(FLOW_LEVEL)
flow_read_constraints

source flow/$env(FLOW_LEVEL)/floorplan.tcl
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers

flow_save 2_floorplan
