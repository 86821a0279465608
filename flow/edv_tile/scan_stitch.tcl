# Scan chains after global placement

source $::env(EDV_ROOT)/flow/common/scan_stitch.tcl

set block [ord::get_db_block]
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
if { $chain_count == 0 } {
  error "scan_stitch: no scan_in port"
}

# The tile has one clock and no synchronizer.
set chains [stitch_scan_chains [list [list clk $chain_count]] 0 400]
write_chain_list $::env(RESULTS_DIR)/scan_chains.txt 0 $chains

set stitched 0
foreach chain $chains {
  incr stitched [llength $chain]
}
set flops [llength [scan_flop_insts]]
if { $stitched != $flops } {
  error "scan_stitch: $stitched of $flops scan flops are on a chain"
}
