# edv_tile, scan shift mode (ps, fF)

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ports by interface
set feeder_inputs [get_ports {feed_valid feed_kind[*] feed_slot[*] feed_index[*] feed_data[*] free_valid free_row[*]}]
set handshake_inputs [get_ports {req_ack gather_ack}]
set control_inputs [get_ports {tile_reset tile_enable cfg_checkpoint[*]}]
set request_outputs [get_ports {req_valid req_row[*] req_word[*] req_slot[*]}]
set gather_outputs [get_ports {gather_valid gather_kind gather_row[*] gather_data[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set inputs [concat $feeder_inputs $handshake_inputs $control_inputs]
set outputs [concat $request_outputs $gather_outputs]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $inputs $scan_inputs]
set_load 3 [concat $outputs $scan_outputs]

# Port budgets. The functional ports keep the budgets derived in the func
# mode. The scan ports have no register in the cluster and are wired from its
# west end, up to 1 mm of buffered wire (about 1 ns at SS) behind the
# cluster's own 2 ns, so they get 4 ns of the 10 ns period at each end. The
# scan enable is timed like scan_in, so it has no case analysis in this mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# functional ports
set_input_delay {*}$outside -max 200 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 200 $outputs
set_output_delay {*}$outside -min -20 $outputs

# scan ports
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min -20 $scan_outputs
