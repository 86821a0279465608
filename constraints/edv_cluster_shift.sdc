# edv_cluster scan shift mode, in ps and fF

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric_clk. In shift the tester drives both clock ports from one 100 MHz
# source, in phase (doc/integration.rst), so fabric_clk is timed as a copy of
# clk. The scan enable, which the flops of both clocks take, then reaches them
# in one clock family and is held to its port budget on both.
create_generated_clock -name fabric_clk -source [get_ports clk] -divide_by 1 [get_ports fabric_clk]
set_clock_uncertainty -setup 38 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs come with a typical view only, so their cells carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Stream ports keep the functional budgets, since their hold paths are the
# same in shift.
set compute_clock [at_mean_arrival clk]
set job_inputs [get_ports {job_tdata[*] job_tvalid job_tlast}]
set_input_delay -max 375 {*}$compute_clock $job_inputs
set_input_delay -min 0 {*}$compute_clock $job_inputs
set_output_delay -max 375 {*}$compute_clock [get_ports job_tready]
set_output_delay -min 0 {*}$compute_clock [get_ports job_tready]

set fabric_clock [at_mean_arrival fabric_clk]
set_input_delay -max 560 {*}$fabric_clock [get_ports res_tready]
set_input_delay -min 0 {*}$fabric_clock [get_ports res_tready]
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay -max 560 {*}$fabric_clock $result_outputs
set_output_delay -min 0 {*}$fabric_clock $result_outputs

# Scan ports, on the clock of their chain, 2 ns each way. The last chain is
# the one on fabric_clk. The scan enable is timed as an input on both clocks,
# with its shift value 1 left to the tester.
set last_chain [expr { [llength [get_ports {scan_in[*]}]] - 1 }]
set compute_scan_inputs {}
set compute_scan_outputs {}
for { set chain 0 } { $chain < $last_chain } { incr chain } {
  lappend compute_scan_inputs "scan_in\[$chain\]"
  lappend compute_scan_outputs "scan_out\[$chain\]"
}
set compute_scan_inputs [get_ports [concat scan_en $compute_scan_inputs]]
set compute_scan_outputs [get_ports $compute_scan_outputs]
set fabric_scan_input [get_ports "scan_in\[$last_chain\]"]
set fabric_scan_output [get_ports "scan_out\[$last_chain\]"]

set_input_delay -max 2000 {*}$compute_clock $compute_scan_inputs
set_input_delay -min 0 {*}$compute_clock $compute_scan_inputs
set_output_delay -max 2000 {*}$compute_clock $compute_scan_outputs
set_output_delay -min 0 {*}$compute_clock $compute_scan_outputs
set_input_delay -max 2000 {*}$fabric_clock $fabric_scan_input
set_input_delay -min 0 {*}$fabric_clock $fabric_scan_input
set_output_delay -max 2000 {*}$fabric_clock $fabric_scan_output
set_output_delay -min 0 {*}$fabric_clock $fabric_scan_output
set_input_delay -max 2000 {*}$fabric_clock [get_ports scan_en] -add_delay
set_input_delay -min 0 {*}$fabric_clock [get_ports scan_en] -add_delay

# Asynchronous resets. rst_n and fabric_rst_n are asserted at any time and
# released through edv_reset_sync, so they are bounded to one compute period
# and carry no hold check.
set_max_delay 938 -ignore_clock_latency -from [get_ports {rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {rst_n fabric_rst_n}]

# Clock crossings. As in func, the only paths between the two clocks'
# registers are the result FIFO's Gray pointers, the realign request and
# acknowledge, and the entries read under the synchronized packet count, and
# all of them end on D pins. In shift scan_en is 1, so every scan flop takes
# SI and its D pin captures nothing (the SDFHx1 scan mux passes SI while SE is
# high). scripts/scan_shift.py (make scan-shift) checks this on the final
# netlist. It fails unless every flop lies on a traced chain, and a load and
# unload with scan_en high must return every chain's pattern.
#
# These paths therefore keep func's bound of one compute period and have no
# hold check. Timed as paths of one clock, they read a hold miss of 600 ps at
# SS (cluster-route-6), because the tree gives clk's registers about 460 ps
# more insertion than fabric_clk's. SI pins keep their hold check.
set clk_registers [all_registers -clock clk]
set fabric_registers [all_registers -clock fabric_clk]
set clk_d_pins [get_pins -of_objects $clk_registers -filter "direction == input && name == D"]
set fabric_d_pins [get_pins -of_objects $fabric_registers -filter "direction == input && name == D"]
set_max_delay 938 -ignore_clock_latency -from $fabric_registers -to $clk_d_pins
set_max_delay 938 -ignore_clock_latency -from $clk_registers -to $fabric_d_pins
set_false_path -hold -from $fabric_registers -to $clk_d_pins
set_false_path -hold -from $clk_registers -to $fabric_d_pins
