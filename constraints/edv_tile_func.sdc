# edv_tile, functional mode (ps, fF)

# clock
create_clock -name clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift is timed in the shift mode, so the scan enable is held low here.
# This also holds the clock gates' test enable low, so their ENA pins are timed.
set_case_analysis 0 [get_ports scan_en]

# ports by interface
set feeder_inputs [get_ports {feed_valid feed_kind[*] feed_slot[*] feed_index[*] feed_data[*] free_valid free_row[*]}]
set handshake_inputs [get_ports {req_ack gather_ack}]
set control_inputs [get_ports {tile_reset tile_enable cfg_checkpoint[*]}]
set request_outputs [get_ports {req_valid req_row[*] req_word[*] req_slot[*]}]
set gather_outputs [get_ports {gather_valid gather_kind gather_row[*] gather_data[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# The SI pins are timed even with the scan enable low, so the scan ports get
# the functional budgets in this mode.
set inputs [concat $feeder_inputs $handshake_inputs $control_inputs $scan_inputs]
set outputs [concat $request_outputs $gather_outputs $scan_outputs]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 3 $outputs

# Port budgets. Every tile port meets a channel register of the cluster, up to
# 190 um away on M6 (11.9 ohm and 0.18 fF a um). At SS with 5% derates we see
#   input:  SDFHx1 clock to QN 51, BUFx4 into the wire 77, wire 37 = 165 ps
#   output: BUFx4 into the wire 72, wire 37, SDFHx1 setup 47    = 156 ps
# and we add 30 ps for the cluster's register clocks against our mean arrival,
# so both budgets are 200 ps. For hold at FF, with the channel register right
# at the pin and its clock 30 ps early, an input can arrive at the pin with the
# driving cell's delay alone, so -min is 0. An output must hold 20 ps past our
# mean arrival (SDFHx1 hold -2, BUFx4 12, skew 30).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 200 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 200 $outputs
set_output_delay {*}$outside -min -20 $outputs
