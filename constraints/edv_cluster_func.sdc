# edv_cluster functional mode, in ps and fF

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric_clk
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]
set_clock_uncertainty -setup 38 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Scan shift is off in this mode. This also holds the clock gates' test enable
# low, so their enables are timed.
set_case_analysis 0 [get_ports scan_en]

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

# job stream from the chaining cluster, on clk
set compute_clock [at_mean_arrival clk]
set job_inputs [get_ports {job_tdata[*] job_tvalid job_tlast}]
set_input_delay -max 375 {*}$compute_clock $job_inputs
set_input_delay -min 0 {*}$compute_clock $job_inputs
set_output_delay -max 375 {*}$compute_clock [get_ports job_tready]
set_output_delay -min 0 {*}$compute_clock [get_ports job_tready]

# result stream to the traceback cluster, on fabric_clk
set fabric_clock [at_mean_arrival fabric_clk]
set_input_delay -max 560 {*}$fabric_clock [get_ports res_tready]
set_input_delay -min 0 {*}$fabric_clock [get_ports res_tready]
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay -max 560 {*}$fabric_clock $result_outputs
set_output_delay -min 0 {*}$fabric_clock $result_outputs

# Scan ports, on the clock of their chain, with the job port's budget. The
# last chain is the one on fabric_clk.
set last_chain [expr { [llength [get_ports {scan_in[*]}]] - 1 }]
set compute_scan_inputs {}
set compute_scan_outputs {}
for { set chain 0 } { $chain < $last_chain } { incr chain } {
  lappend compute_scan_inputs "scan_in\[$chain\]"
  lappend compute_scan_outputs "scan_out\[$chain\]"
}
set_input_delay -max 375 {*}$compute_clock [get_ports $compute_scan_inputs]
set_input_delay -min 0 {*}$compute_clock [get_ports $compute_scan_inputs]
set_output_delay -max 375 {*}$compute_clock [get_ports $compute_scan_outputs]
set_output_delay -min 0 {*}$compute_clock [get_ports $compute_scan_outputs]
set_input_delay -max 375 {*}$fabric_clock [get_ports "scan_in\[$last_chain\]"]
set_input_delay -min 0 {*}$fabric_clock [get_ports "scan_in\[$last_chain\]"]
set_output_delay -max 375 {*}$fabric_clock [get_ports "scan_out\[$last_chain\]"]
set_output_delay -min 0 {*}$fabric_clock [get_ports "scan_out\[$last_chain\]"]

# In this mode scan_en holds every scan mux on its data input, so what the
# scan ports carry is never used, and the farthest tile is 950 um from them.
# Only their hold is timed here. Shift mode times both.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Asynchronous resets. rst_n and fabric_rst_n are asserted at any time and
# released through edv_reset_sync, so they are bounded to one compute period
# and carry no hold check.
set_max_delay 938 -ignore_clock_latency -from [get_ports {rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {rst_n fabric_rst_n}]

# Clock crossings. The only paths between the clocks are the result FIFO's Gray
# pointers, the realign request and acknowledge, and entries read under the
# synchronized packet count. They keep a bound of one compute period, so that
# the skew between pointer bits stays under a cycle, and have no hold check.
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fabric_clk]
set_max_delay 938 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]
