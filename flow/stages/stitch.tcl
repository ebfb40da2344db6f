# Scan chains by location
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

flow_open 5_global

set lengths [scan_stitch $scan_domains $scan_band $scan_last_excluded]
set report [open [flow_report 6_chains.rpt] w]
puts $report "chain flops"
foreach {chain count} $lengths {
  puts $report "$chain $count"
}
close $report

flow_save 6_stitch
write_verilog $flow_dir/6_stitch.v
