# Clock chains and timing repair on the global route

# We set the tile and SRAM chains again here because the tree step's M7
# estimate reads the register tree about 100 ps early (cluster-grt-4). The
# flow's own repair stays off (SKIP_INCREMENTAL_REPAIR).

source $::env(EDV_ROOT)/flow/edv_cluster/sram_clocks.tcl
source $::env(EDV_ROOT)/flow/edv_cluster/tile_clocks.tcl
source $::env(EDV_ROOT)/flow/edv_cluster/port_clocks.tcl
source $::env(EDV_ROOT)/flow/common/hold_cells.tcl

# Our own edits leave the resizer's parasitics marked invalid, and it stops
# with EST-0104 until a placement estimate clears them.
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
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1

set tile_insertion_early [tc_lib_insertion $::env(EDV_TILE_ABSTRACT)/edv_tile_fast.lib clk]
set tile_insertion_late [tc_lib_insertion $::env(EDV_TILE_ABSTRACT)/edv_tile_slow.lib clk]
# branches, SRAM lead 40 ps as in the tree step
set branch_count [tc_branches_from_db $tile_insertion_early $tile_insertion_late 40]
if { $branch_count != 21 } {
  error "grt_repair: $branch_count clock branches found, 13 tiles and 8 SRAMs expected"
}
tc_report_branches before clk

tc_global_route -start_incremental
# The tree step's chains of LVT BUFx2 slowed more from FF to SS than the
# register tree did: tiles on long chains came 44 to 85 ps late at SS once
# set at FF (cluster-grt-5). In the libraries the SLVT BUFx2 slows by 1.67
# to 1.74 times from FF to SS and the LVT one by 1.76 to 1.84, so the
# chains are built again of the SLVT cell at their lengths.
set chain_cell BUFx2_ASAP7_75t_SL
dict for { branch record } $::tile_clock_branches {
  tc_set_chain $branch [llength [lindex $record 3]] $chain_cell
}
# chains by arrival, then SRAMs by setup slack
puts "Tile and SRAM clock delay buffers: [tune_tile_clocks clk $chain_cell 10 5]"
set sram_branches {}
foreach branch [dict keys $::tile_clock_branches] {
  if { [string match s* $branch] } {
    lappend sram_branches $branch
  }
}
puts "SRAM clock buffers moved by setup slack: [tc_balance_macro_setup \
  $sram_branches clk $chain_cell 20.0 13.0 4 -100.0 8.0]"
# Tiles by hold slack: the gather registers that take the tiles' outputs
# are clocked about 180 ps after the mean that the chains aim at
# (cluster-route-8), so hold is balanced between each tile's two sides.
set tile_branches {}
foreach branch [dict keys $::tile_clock_branches] {
  if { ![string match s* $branch] } {
    lappend tile_branches $branch
  }
}
puts "Tile clock buffers moved by hold slack: [tc_balance_tile_hold \
  $tile_branches clk $chain_cell 20.0 9.0 3]"
tc_estimate
tc_report_branches after clk

# Port registers
# The specification's window of 46.9 ps is a spread, so registers stay
# within 20 ps of their clock's mean. At 35 ps the routed cluster spread
# them over 68.6 ps (runs/signoff-cluster-3.rst).
align_port_registers {clk fabric_clk} 20 40 6
launch_at_mean {core_reset$_DFF_P_}
detailed_placement -max_displacement {100 100}
tc_global_route -end_incremental -allow_congestion
set ::tc_global_routing 0
grt_estimate
puts "Global route, after the branches are set again:"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1

# The resizer routes its own changes and must run outside our incremental
# route, so legalized moves are routed in one of their own afterwards.
# Repair buffers on long wires can land over a tile, up to half its
# height from a row. At the legalizer's default of 100 rows wire33095 found
# no place after the slew repair kept a margin (DPL-0036), so cells may
# move up to 100 um here, as in the tree step.
proc grt_settle { } {
  tc_global_route -start_incremental
  detailed_placement -max_displacement {100 100}
  tc_global_route -end_incremental -allow_congestion
  grt_estimate
}

# Slew and load, with the scan enable free for this repair only. The
# routed cluster read slew up to 0.452 ns on the 112 loads of one BUFx10
# (net14780) and load over on 4 pins (runs/signoff-cluster-3.rst), so the
# repair keeps a 20% margin on both against the detailed route.
unset_case_analysis [get_ports scan_en]
repair_design -verbose -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
grt_settle

# setup
repair_timing_helper -setup
grt_settle
# Hold on the placement estimate, because the resizer takes about 4 s an
# iteration on global-route parasitics here. The clock-wire RC is fitted to
# the global route (cluster-grt-4). Calls repeat while
# each gains 1 ps.
set_wire_rc -clock -resistance 2.6e-02 -capacitance 1.77e-01
estimate_parasitics -placement
tc_global_route -start_incremental
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Hold on the placement estimate with fitted clock wires: %.2f ps" $hold_before]
for { set call 1 } { $call <= 6 } { incr call } {
  edv_with_hold_cells { repair_timing_helper -hold -max_iterations 2000 }
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "Hold repair call %d at global route: worst hold slack %.2f to %.2f ps" \
    $call $hold_before $hold_after]
  if { $hold_after >= $::env(HOLD_SLACK_MARGIN) || $hold_after < $hold_before + 1.0 } {
    break
  }
  set hold_before $hold_after
}
detailed_placement -max_displacement {100 100}
tc_global_route -end_incremental -allow_congestion
grt_estimate
check_placement -verbose
puts "Global route, after the repair:"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

# route guides for the detailed router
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
