# Detailed route of the globally routed level
source flow/lib/flow.tcl
source flow/lib/trunk.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

set ::clock_tree_built 1
flow_open_scenes 11_groute

# The trunk is drawn wire by wire in place of its global routes, before the other nets are
# routed, and the router keeps its wires. Drawn before global routing, its nets had no
# global routes, so the estimates of that stage left out their wires.
flow_draw_trunk $clock_drawn_nets 12_trunk.rpt

detailed_route -output_drc [flow_report 12_drc_first.rpt] -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1

flow_save 12_droute
