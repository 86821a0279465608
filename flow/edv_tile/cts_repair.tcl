# Timing repair once the clock tree is built

# The port budgets count from the clock's mean arrival at the registers, which
# the SDC reads from the tree once ::clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(EDV_TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(EDV_ROOT)/flow/common/scan_stitch.tcl
puts "Scan chain wire length before and after reordering: [reorder_chains_by_clock 0] um"
estimate_parasitics -placement

source $::env(EDV_ROOT)/flow/common/clock_report.tcl
write_clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt clk {
  stage_gated {*datapath.s[0-7]_*}
  ungated *
}

report_clock_latency
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair adds buffers only, so no flop may have gained loads
source $::env(EDV_ROOT)/flow/common/clone_flops.tcl
check_flop_fanout 24

# Tree and repair buffers join the supply nets.
global_connect
