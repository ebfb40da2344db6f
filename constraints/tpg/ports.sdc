# Port delays of the top by interface, from the budgets that the mode sets

set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Links, south edge
set link_inputs [get_ports {link?_rx_* link?_tx_ready}]
set link_outputs [get_ports {link?_tx_data* link?_tx_ctrl* link?_tx_valid}]
set_input_delay {*}$core -max $link_delay $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max $link_delay $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# Switch-core streams, north edge
set stream_inputs [get_ports {sw_in_data* sw_in_valid sw_in_first sw_in_last sw_in_half sw_in_sof* sw_in_eof* sw_out_ready}]
set stream_outputs [get_ports {sw_in_ready sw_out_data* sw_out_valid sw_out_first sw_out_last sw_out_half sw_out_sof* sw_out_eof* sw_out_error}]
set_input_delay {*}$core -max $stream_delay $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max $stream_delay $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# APB, west edge
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_pready apb_prdata* apb_pslverr}]
set_input_delay {*}$apb -max $apb_delay $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max $apb_delay $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan chains, west edge: 0 to 18 in the core domain, 19 in the APB domain
set scan_core_inputs {}
set scan_core_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend scan_core_inputs "scan_in\[$chain\]"
  lappend scan_core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $scan_core_delay [get_ports $scan_core_inputs]
set_input_delay {*}$core -min 0.0 [get_ports $scan_core_inputs]
set_output_delay {*}$core -max $scan_core_delay [get_ports $scan_core_outputs]
set_output_delay {*}$core -min 0.0 [get_ports $scan_core_outputs]
set_input_delay {*}$apb -max $scan_apb_delay [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max $scan_apb_delay [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[19]}]
