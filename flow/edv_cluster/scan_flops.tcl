# Scan flops for the cluster's own registers

source $::env(EDV_ROOT)/flow/common/scan_flops.tcl

set enable_net [[ord::get_db_block] findNet scan_en]
if { $enable_net == "NULL" } {
  error "scan_flops.tcl: no net scan_en"
}

# The reset synchronizers' DFFASRHQNx1 has no scan twin and is left alone.
set swapped [swap_scan_flops $enable_net]
if { $swapped == 0 } {
  error "scan_flops.tcl: no flop was swapped"
}
