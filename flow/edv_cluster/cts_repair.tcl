# After the clock tree: SRAM clocks, latency, timing repair

set block [ord::get_db_block]
source $::env(EDV_ROOT)/flow/common/hold_cells.tcl
proc cr_read_entries { file_name } {
  set stream [open $::env(RESULTS_DIR)/$file_name]
  set entries [split [string trim [read $stream]] "\n"]
  close $stream
  return $entries
}
set entries [cr_read_entries sram_clocks.txt]

# Long last-level nets
# The tree builder left clkbuf_4_1__f_clk_regs driving leaf buffers up to
# 124 um west of it, and on the global route the gather registers behind
# the farthest leaf were clocked 180 ps after the tree's mean
# (cluster-route-8). Sinks beyond EDV_CLOCK_SPLIT_REACH get a buffer of
# their own.
if { $::env(EDV_CLOCK_SPLIT_REACH) > 0 } {
  source $::env(EDV_ROOT)/flow/edv_cluster/clock_split.tcl
  puts "Last-level clock buffers moved and copied: [split_far_clock_sinks $::env(EDV_CLOCK_SPLIT_REACH)]"
  detailed_placement
}

# Clock repeaters (clock_repeaters.tcl) where a clock pin's slew exceeds
# EDV_CLOCK_REPEAT_SLEW ps with the clock wires estimated on M4, the lowest
# clock layer of the global route. On cluster-grt-7's global route the far
# leaves of clknet_4_1_0_clk_regs read 451 ps of input slew, which the M7
# estimate does not show (cluster-rep-1).
if { $::env(EDV_CLOCK_REPEAT_SLEW) > 0 } {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M4
  estimate_parasitics -placement
  source $::env(EDV_ROOT)/flow/edv_cluster/clock_repeaters.tcl
  puts "Clock nets repeated: [repeat_slow_clock_nets $::env(EDV_CLOCK_REPEAT_SLEW)]"
  set_wire_rc -clock -layer M7
  detailed_placement
}

# SRAM clocks onto their writers' gate input, or else onto the register-tree
# nets 70 ps ahead of their earliest writers' clock arrival at FF: 20 ps for
# the SRAM's own buffer and 50 ps for its hold time against the SDC's 5%
# derates on separate branches.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(EDV_ROOT)/flow/edv_cluster/sram_clocks.tcl
attach_sram_clocks $entries BUFx12f_ASAP7_75t_L 70 60

# Tile clocks from a trunk of their own, with the tile's own insertion from
# its views and 20 ps for the tile's own buffer (tile_clocks.tcl).
source $::env(EDV_ROOT)/flow/edv_cluster/tile_clocks.tcl
set tile_insertion_early [tc_lib_insertion $::env(EDV_TILE_ABSTRACT)/edv_tile_fast.lib clk]
set tile_insertion_late [tc_lib_insertion $::env(EDV_TILE_ABSTRACT)/edv_tile_slow.lib clk]
puts [format "Tile insertion %.1f ps at FF, %.1f ps at SS" $tile_insertion_early $tile_insertion_late]
set tile_entries [cr_read_entries tile_clocks.txt]
set tile_root [lindex [split [lindex $tile_entries 0] " "] 1]
# one repeater at the west end and one at each tile column, on the middle
# channel's centre line
set trunk_xs [list 20.0]
foreach entry $tile_entries {
  set inst [$block findInst [lindex [split $entry " "] 0]]
  set pin_box [[$inst findITerm clk] getBBox]
  lappend trunk_xs [ord::dbu_to_microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
}
set trunk_xs [lsort -real -unique $trunk_xs]
# a repeater every 150 um at most, across the centre too
set spaced {}
set last {}
foreach x $trunk_xs {
  if { $last != {} && $x - $last > 150.0 } {
    set parts [expr { int(ceil(($x - $last) / 150.0)) }]
    for { set k 1 } { $k < $parts } { incr k } {
      lappend spaced [expr { $last + ($x - $last) * $k / $parts }]
    }
  }
  lappend spaced $x
  set last $x
}
set trunk_xs $spaced
set trunk [build_tile_trunk $tile_root BUFx12f_ASAP7_75t_L 105.84 $trunk_xs]
estimate_parasitics -placement
set tiles [attach_tile_clocks $tile_entries clk BUFx12f_ASAP7_75t_L \
  $tile_insertion_early $tile_insertion_late 20 40 $trunk]
puts "Clock pins of $tiles tiles on the tile trunk ([llength $trunk_xs] repeaters)"
# The trunk reaches the east tiles about 110 ps later than they want at FF
# (cluster-cts-7), so the register tree starts behind a delay chain that
# takes its registers as much later: about 10 ps a buffer at FF.
set first_trunk [$block findInst tile_trunk_1]
set root_delay 0
for { set round 1 } { $round <= 3 } { incr round } {
  estimate_parasitics -placement
  set latest [tc_latest_tile clk]
  puts [format "Latest tile pin %.1f ps behind its wanted arrival at FF, %d buffers on the register tree's root" \
    $latest $root_delay]
  if { $latest <= 10.0 } {
    break
  }
  set more [expr { int(ceil(($latest + 10.0) / 10.0)) }]
  tc_delay_register_tree $tile_root $first_trunk BUFx2_ASAP7_75t_L $more
  incr root_delay $more
}
# The SRAMs' taps are the writers' clock gate inputs or leaf nets ahead of
# them, up to 230 ps ahead of the writers' mean at SS, which cost 201 ps of
# setup on their inputs (cluster-cts-8). They get delay chains too, to 40 ps
# ahead of their writers' mean at FF.
set ::sram_tune_lead 40
dict for { key record } $::sram_clock_branches {
  lset record 4 $::sram_tune_lead
  lset record 5 $::sram_tune_lead
  dict set ::tile_clock_branches $key $record
}
puts "Tile and SRAM clock delay buffers: [tune_tile_clocks clk BUFx2_ASAP7_75t_L 10 5]"
detailed_placement

# The port budgets count from the clocks' mean arrival at the registers,
# which the SDC reads from the tree once ::clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(EDV_CLUSTER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Set by arrival alone, the SRAM clocks left the ref buffer's bank 3 chip
# enable 31.4 ps short of setup at SS after repair, from a dispatcher
# register clocked 216 ps after the SRAM (cluster-cts-11): the SS arrival
# of a BUFx2 chain and of the register tree do not follow their FF
# arrivals alike. Each SRAM's chain is now moved by setup slack on its two
# sides, to 20 ps where the other side has room; a BUFx2 adds about 15 ps
# at SS. Hold is repaired afterwards, so a move keeps the losing side's
# hold above -100 ps at FF.
puts "SRAM clock buffers moved by setup slack: [tc_balance_macro_setup \
  [dict keys $::sram_clock_branches] clk BUFx2_ASAP7_75t_L 20.0 15.0 4 -100.0 10.0]"
detailed_placement
estimate_parasitics -placement

# The cluster's own chains follow the tiles' chains on the scan ports.
source $::env(EDV_ROOT)/flow/common/scan_stitch.tcl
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
puts "Scan chain wire length before and after reordering: [reorder_chains_by_clock $tile_chains {*sync*.meta*}] um"
estimate_parasitics -placement

# The reordering doubles the links' length and takes the repair buffers off
# them, which left scan inputs with 4 ns slews (runs/signoff-cluster-1.rst),
# so slew and load are repaired again, with the scan enable free for this
# repair only, as in placement.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# Port registers near their clock's mean arrival (port_clocks.tcl): the
# specification's window is 46.9 ps for clk; 35 ps leaves room for routing.
source $::env(EDV_ROOT)/flow/edv_cluster/port_clocks.tcl
align_port_registers {clk fabric_clk} 35 40 4
estimate_parasitics -placement

source $::env(EDV_ROOT)/flow/common/clock_report.tcl
write_clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt {clk fabric_clk} {
  tiles edv_tile
  srams fakeram*
  registers *
}

report_clock_latency

# Hold repair gained nothing after about 1,600 iterations on the stalled
# endpoints of cluster-cts-5, so it is given 2,000. On cluster-cts-10 it
# stalled at -47.8 ps on one scan input's first SI for its last 200
# iterations, while a new call on the database it wrote mended that path at
# once and went on to -21.9 ps. The repair is called again while a call
# gains at least 1 ps, up to 4 calls.
repair_timing_helper -setup
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
for { set call 1 } { $call <= 4 } { incr call } {
  edv_with_hold_cells { repair_timing_helper -hold -max_iterations 2000 }
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "Hold repair call %d: worst hold slack %.2f to %.2f ps" $call $hold_before $hold_after]
  if { $hold_after >= $::env(HOLD_SLACK_MARGIN) || $hold_after < $hold_before + 1.0 } {
    break
  }
  set hold_before $hold_after
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

tc_check_net_names

# Tree and repair buffers join the supply nets.
global_connect
