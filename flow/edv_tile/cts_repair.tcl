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

# The clones hang on the scan enable's leaf nets after placement built its
# buffer tree, which left 1,595 SE pins over the slew limit on the routed tile
# (runs/tile-route-4.rst). Slew and load are repaired again here, with the scan
# enable free for this repair only, as in placement.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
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
