# Scan flops and clock gates after the floorplan

source $::env(EDV_ROOT)/flow/common/scan_flops.tcl

# The tile has no reset synchronizer, so every flop is swapped.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
swap_scan_flops $scan_enable

set left [plain_flops]
if { [llength $left] > 0 } {
  error "[llength $left] plain flops were not swapped"
}

# The clock gates come from the RTL and must survive synthesis.
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    incr gates
  }
}
if { $gates == 0 } {
  error "no ICG clock gate in the netlist"
}
puts "Clock gates: $gates"
