# Hand-off views that the final stage does not write: the netlist with supply pins, and the constraints of each mode
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

set ::clock_tree_built 1
flow_read_liberty
read_db $flow_dir/final.odb

# Netlist for LVS
# Fill cells hold no devices, so they stay out. The antenna diodes are devices and stay in.
write_verilog -include_pwr_gnd -remove_cells $fill_cells $flow_dir/final_power.v

# Constraints by mode, as the timer holds them at the slow corner, port delays on their
# reference pins. The layout flow's own margin on the scan inputs stays out of them.
unset -nocomplain flow_scan_margin
foreach entry $env(FLOW_MODE_SDC) {
  lassign [split $entry =] mode sdc
  read_sdc -mode $mode $sdc
  set_mode $mode
  set file $flow_dir/final_$mode.sdc
  write_sdc $file

  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel "# Mode $mode of $env(FLOW_LEVEL) from $sdc, with the slow corner's derates. At the typical and fast corners constraints/grade.sdc sets a smaller late cell derate."
  puts -nonewline $channel $text
  close $channel
}
