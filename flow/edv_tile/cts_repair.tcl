# Timing repair once the clock tree is built

# The port budgets count from the clock's mean arrival at the registers, which
# the SDC reads from the tree once ::clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(EDV_TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(EDV_ROOT)/flow/common/clock_report.tcl
write_clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt clk {
  stage_gated {*datapath.s[0-7]_*}
  ungated *
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
