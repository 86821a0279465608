# Scan chains of the cluster's own flops, after global placement

source $::env(EDV_ROOT)/flow/common/scan_stitch.tcl

# Ports 0 to 19 * TILES - 1 belong to the tiles' chains, which the RTL wires
# through. The cluster's own chains take the ports after them.
set block [ord::get_db_block]
set tile_chains 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "edv_tile" } {
    foreach iterm [$inst getITerms] {
      if { [string match "scan_in*" [[$iterm getMTerm] getName]] } {
        incr tile_chains
      }
    }
  }
}
set port_count 0
while { [$block findBTerm "scan_in\[$port_count\]"] != "NULL" } {
  incr port_count
}
set own_chains [expr { $port_count - $tile_chains }]
if { $tile_chains == 0 || $own_chains <= 0 } {
  error "scan_stitch: $port_count scan ports and $tile_chains tile chains"
}

# Chains are shared between the two clocks in proportion to their flops,
# each clock getting at least enough for 400 flops a chain.
set counts [dict create clk 0 fabric_clk 0]
foreach inst [scan_flop_insts] {
  set root [clock_root $inst]
  if { ![dict exists $counts $root] } {
    error "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  dict incr counts $root
}
set total [expr { [dict get $counts clk] + [dict get $counts fabric_clk] }]
set fabric [expr { max(int(ceil([dict get $counts fabric_clk] / 400.0)), \
  int(round($own_chains * double([dict get $counts fabric_clk]) / $total))) }]
set domains [list [list clk [expr { $own_chains - $fabric }]] [list fabric_clk $fabric]]
puts "Scan flops by clock: $counts, chains: $domains"

# No chain may end on a synchronizer's first stage.
set chains [stitch_scan_chains $domains $tile_chains 400 {*sync*.meta*}]
write_chain_list $::env(RESULTS_DIR)/scan_chains.txt $tile_chains $chains
