# Detailed route of the globally routed level
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

set ::clock_tree_built 1
flow_open_scenes 11_groute

detailed_route -output_drc [flow_report 12_drc_first.rpt] -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1

flow_save 12_droute
