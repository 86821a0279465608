# After the clock tree: SRAM clocks, latency, timing repair

# Each SRAM's clock pin joins the leaf net of the nearest register that hangs
# on the same clock without a clock gate, so the SRAM is clocked with the
# flops around it.
set block [ord::get_db_block]
set stream [open $::env(RESULTS_DIR)/sram_clocks.txt]
set entries [split [string trim [read $stream]] "\n"]
close $stream

proc ungated_leaves { root_name } {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} || [string match ICG* [[$driver getMaster] getName]] } {
      continue
    }
    # climb the buffers of the tree to the root net
    set climb $net
    while { $driver != {} && [regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]] } {
      set climb [[$driver findITerm A] getNet]
      set driver {}
      foreach iterm [$climb getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
    }
    if { $driver == {} && [$climb getName] == $root_name } {
      lappend leaves [list $inst $net]
    }
  }
  return $leaves
}

set leaves_by_root [dict create]
foreach entry $entries {
  # split, not list parsing, keeps the backslashes of escaped names
  lassign [split $entry " "] inst_name root_name
  if { ![dict exists $leaves_by_root $root_name] } {
    dict set leaves_by_root $root_name [ungated_leaves $root_name]
  }
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set best {}
  set best_distance 1e30
  foreach leaf [dict get $leaves_by_root $root_name] {
    lassign $leaf flop net
    set flop_box [$flop getBBox]
    set x [$flop_box xMin]
    set y [$flop_box yMin]
    set distance [expr { abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin]) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $net
    }
  }
  if { $best == {} } {
    error "cts_repair: no register leaf on $root_name for $inst_name"
  }
  $pin connect $best
  puts [format "SRAM %s on leaf net %s, %.1f um away" $inst_name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# The port budgets count from the clocks' mean arrival at the registers,
# which the SDC reads from the tree once ::clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(EDV_CLUSTER_SDC)
set_propagated_clock [all_clocks]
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

source $::env(EDV_ROOT)/flow/common/clock_report.tcl
write_clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt {clk fabric_clk} {
  tiles edv_tile
  srams fakeram*
  registers *
}

report_clock_latency

# Setup only. The tree's latency balancing leaves the gated branches about
# 280 ps ahead of the ungated leaves that carry the SRAM clocks at FF, and
# hold repair at the SRAM inputs did not converge in cluster-cts-1, so hold
# is left to the next clock tree.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Tree and repair buffers join the supply nets.
global_connect
