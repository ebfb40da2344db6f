# Scan replacement, ahead of the grid
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

flow_open 2_floorplan

puts "scan: [scan_replace $scan_enable] flops replaced"
puts "scan: [scan_gate_enables $scan_enable] inferred clock gates moved onto $scan_enable"

flow_save 3_scan
