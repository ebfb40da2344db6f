# Scan replacement, ahead of the grid
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

flow_open 2_floorplan

puts "scan: [scan_replace $scan_enable] flops replaced"

flow_save 3_scan
