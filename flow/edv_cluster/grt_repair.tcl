# After global routing: clock branches set again, then timing repaired, on
# the global route's parasitics
#
# The tree step sets the tiles' and SRAMs' clock delay chains by measurement
# on its placement estimate, with clock wires on M7. On the global route of
# cluster-route-7's tree the register tree arrived about 100 ps later at FF
# than that estimate said, while the tiles on long delay chains moved less:
# seven tiles' clock pins were 54 to 76 ps ahead of their partner registers,
# and every tile-to-gather path behind them missed hold, by up to 125.8 ps on
# 2,151 endpoints (cluster-grt-4). The flow's own repair at this step then
# stalled at -124.7 ps (cluster-grt-3). Here the branches are rebuilt from
# the database, set again on the global route, and only then is timing
# repaired, hold in calls repeated while they gain. The changed nets are
# routed incrementally between measurements (tile_clocks.tcl, tc_estimate).
#
# Sourced by the flow after its global route (POST_GLOBAL_ROUTE_TCL), with
# SKIP_INCREMENTAL_REPAIR set so that the flow's own repair stays out.

source $::env(EDV_ROOT)/flow/edv_cluster/sram_clocks.tcl
source $::env(EDV_ROOT)/flow/edv_cluster/tile_clocks.tcl
source $::env(EDV_ROOT)/flow/edv_cluster/port_clocks.tcl

# Edits to the database that the resizer did not make itself leave its
# parasitics marked invalid, and its next repair stops (EST-0104) until a
# placement estimate clears the marks; the global route's parasitics are
# then read again over it.
proc grt_estimate { } {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

set ::tc_global_routing 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Global route, before the branches are set again:"
report_worst_slack -max
report_worst_slack -min

set tile_insertion_early [tc_lib_insertion $::env(EDV_TILE_ABSTRACT)/edv_tile_fast.lib clk]
set tile_insertion_late [tc_lib_insertion $::env(EDV_TILE_ABSTRACT)/edv_tile_slow.lib clk]
# the SRAMs' lead, as in the tree step (cts_repair.tcl)
set branch_count [tc_branches_from_db $tile_insertion_early $tile_insertion_late 40]
if { $branch_count != 21 } {
  error "grt_repair: $branch_count clock branches found, 13 tiles and 8 SRAMs expected"
}
tc_report_branches before clk

tc_global_route -start_incremental
# Tiles and SRAMs by arrival, then the SRAMs by setup slack, as in the tree
# step.
puts "Tile and SRAM clock delay buffers: [tune_tile_clocks clk BUFx2_ASAP7_75t_L 10 5]"
set sram_branches {}
foreach branch [dict keys $::tile_clock_branches] {
  if { [string match s* $branch] } {
    lappend sram_branches $branch
  }
}
puts "SRAM clock buffers moved by setup slack: [tc_balance_macro_setup \
  $sram_branches clk BUFx2_ASAP7_75t_L 20.0 15.0 4]"
tc_estimate
tc_report_branches after clk

# Port registers near their clock's mean arrival, on the routed tree
align_port_registers {clk fabric_clk} 35 40 4
detailed_placement
tc_global_route -end_incremental -allow_congestion
set ::tc_global_routing 0
grt_estimate
puts "Global route, after the branches are set again:"
report_worst_slack -max
report_worst_slack -min

# The resizer keeps the global route of the nets that it changes itself, and
# stops (EST-0104) inside an incremental route of the caller's. As in the
# flow's own repair, each repair runs outside one, and the cells that the
# legalizer then moves are routed again in one.
proc grt_settle { } {
  tc_global_route -start_incremental
  detailed_placement
  tc_global_route -end_incremental -allow_congestion
  grt_estimate
}

# Slew and load, with the scan enable free for this repair only, as in the
# tree step; then setup, then hold in calls repeated while each gains at
# least 1 ps.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
grt_settle
repair_timing_helper -setup
grt_settle
# Hold. Each iteration of the resizer on the global route's parasitics
# routes its changed nets again, about 4 s each on this design: the first
# call found 2,572 endpoints from -225.1 ps and had reached 70 iterations
# after 5 minutes (cluster-grt-5, stopped). Hold is therefore repaired on the
# placement estimate, with the clock wires at an RC fitted to the global
# route: on cluster-grt-4's database the registers' mean clock arrival at FF
# read 562.7 ps on the global route, 542.7 ps with M4's RC and 599.7 ps with
# M3's, and these values lie a third of the way from M4's to M3's. The calls
# are repeated while each gains at least 1 ps, inside an incremental route
# of their own so that the router takes every net they make or change, and
# the global route's parasitics are then read again.
set_wire_rc -clock -resistance 2.6e-02 -capacitance 1.77e-01
estimate_parasitics -placement
tc_global_route -start_incremental
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Hold on the placement estimate with fitted clock wires: %.2f ps" $hold_before]
for { set call 1 } { $call <= 6 } { incr call } {
  repair_timing_helper -hold -max_iterations 2000
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "Hold repair call %d at global route: worst hold slack %.2f to %.2f ps" \
    $call $hold_before $hold_after]
  if { $hold_after >= $::env(HOLD_SLACK_MARGIN) || $hold_after < $hold_before + 1.0 } {
    break
  }
  set hold_before $hold_after
}
detailed_placement
tc_global_route -end_incremental -allow_congestion
grt_estimate
check_placement -verbose
puts "Global route, after the repair:"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

# Every net that the router must route has a guide in the database, which
# the detailed router reads.
set unguided {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [llength [$net getGuides]] == 0 } {
    lappend unguided [$net getName]
  }
}
if { [llength $unguided] > 0 } {
  error "grt_repair: [llength $unguided] nets without a route guide, first [lindex $unguided 0]"
}
puts "Route guides: every net with two or more pins has one"

tc_check_net_names
global_connect
write_guides $::env(RESULTS_DIR)/route.guide
