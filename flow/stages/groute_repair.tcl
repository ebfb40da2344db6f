# Timing repair on the global routes, whose detours and layers the placement estimate did not
# know, then a new global route of the repaired netlist and antenna diodes
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

# A session of its own: the global-route session timed the repaired nets on their old routes
set ::clock_tree_built 1
flow_open_scenes 11_global
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
foreach {region layer adjustment} [route_region_adjustments] {
  set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
}
estimate_parasitics -global_routing
flow_timing_summary 11_global.rpt

# The reset and scan-enable trees stay held against timing repair. Placement strung their long
# wires with repeaters in several passes, up to 47 cells from the reset synchronizer to a
# register, so those repeaters go and the limit repair buffers the trees once on their routes.
lassign [flow_clock_network $clock_pin] clock_nets
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && $net ni $clock_nets} {
    lappend held $net
    $net setDoNotTouch 0
  }
}
set roots {}
set repeaters {}
foreach net $held {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend roots [$net getName]
  } elseif {![string match *_tree* [[$driver getInst] getName]]} {
    lappend repeaters [get_cells [[$driver getInst] getName]]
  }
}
global_route -start_incremental
if {[llength $repeaters]} {
  remove_buffers {*}$repeaters
}
puts "groute: [llength $repeaters] repeaters taken off the reset and scan-enable trees"

# scan_en is let free for the limit repair, and the modes are read again after it
flow_free_port $scan_enable
estimate_parasitics -global_routing
repair_design -case_ports -slew_margin $route_limit_margin -cap_margin $route_limit_margin
flow_read_modes
foreach root $roots {
  foreach net [flow_tree_members [[ord::get_db_block] findNet $root]] {
    $net setDoNotTouch 1
  }
}
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
flow_macro_hold_uncertainty $macro_hold_uncertainty
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental

# The repairs add some 900 cells, and routing them into the standing routes leaves a few edges
# over capacity, so the whole design is routed again on the repaired netlist
global_route -congestion_report_file [flow_report 11_congestion.rpt] -congestion_iterations $route_congestion_iterations -allow_congestion

# Diodes on the nets that break the ratios, with a margin against the cuts to come
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file [flow_report 11_antenna.rpt]

flow_save 11_groute
