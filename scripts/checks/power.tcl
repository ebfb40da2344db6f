# Standard-cell power of one window of the workload run, at the typical corner
source scripts/checks/flat_load.tcl

read_vcd -scope $env(CHECK_VCD_SCOPE) $env(CHECK_VCD)
report_activity_annotation
report_power -digits 6 > $env(CHECK_REPORT)
