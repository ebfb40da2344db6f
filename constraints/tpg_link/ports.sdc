# Port delays of the partition by interface, from the budgets that the mode sets

set core [at_mean_arrival core_clk]

# Link port, south edge, over the die's link pins
set link_inputs [get_ports {link_rx_* link_tx_ready}]
set link_outputs [get_ports {link_tx_data* link_tx_ctrl* link_tx_valid}]
set_input_delay {*}$core -max $link_delay $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max $link_delay $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# Top, north edge: time, configuration, distributor beats and starts, merge control and scan in
set top_inputs [get_ports {top_* dist_* merge_* scan_in*}]
set_input_delay {*}$core -max $top_delay $top_inputs
set_input_delay {*}$core -min 0.0 $top_inputs

# Top, north edge: status, drained status, freed beats, transmit reports, markers, heads, read beats, events and scan out
set top_outputs [get_ports {link_up link_peer_member link_drained link_freed* link_tx_entry_free link_tx_frame_sent link_tx_time_sent link_credit_return link_marker_* head* rd_* event_* scan_out*}]
set_output_delay {*}$core -max $top_delay $top_outputs
set_output_delay {*}$core -min 0.0 $top_outputs
