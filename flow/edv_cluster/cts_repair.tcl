# After the clock tree: SRAM clocks, latency, timing repair

set block [ord::get_db_block]
set stream [open $::env(RESULTS_DIR)/sram_clocks.txt]
set entries [split [string trim [read $stream]] "\n"]
close $stream

# SRAM clocks onto their writers' gate input, or else onto the register-tree
# nets 70 ps ahead of their earliest writers' clock arrival at FF: 20 ps for
# the SRAM's own buffer and 50 ps for its hold time against the SDC's 5%
# derates on separate branches.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(EDV_ROOT)/flow/edv_cluster/sram_clocks.tcl
attach_sram_clocks $entries BUFx12f_ASAP7_75t_L 70 60
detailed_placement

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

# The reordering doubles the links' length and takes the repair buffers off
# them, which left scan inputs with 4 ns slews (runs/signoff-cluster-1.rst),
# so slew and load are repaired again, with the scan enable free for this
# repair only, as in placement.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

source $::env(EDV_ROOT)/flow/common/clock_report.tcl
write_clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt {clk fabric_clk} {
  tiles edv_tile
  srams fakeram*
  registers *
}

report_clock_latency

# Hold repair at the 25 ps margin found 10,319 endpoints short and gained
# nothing after about 1,600 iterations (TNS -21.8 ns, worst -83.2 ps at a
# gather chain register), so it stops after 2,000 and the rest is listed.
repair_timing_helper -setup
repair_timing_helper -hold -max_iterations 2000
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Tree and repair buffers join the supply nets.
global_connect
