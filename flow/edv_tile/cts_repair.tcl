# Timing repair once the clock tree is built

# The port budgets count from the clock's mean arrival at the registers, which
# the SDC reads from the tree once ::clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(EDV_TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(EDV_ROOT)/flow/common/clone_flops.tcl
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

# Stage balance margin. The ring's stages must end within 120 ps of the worst
# stage, while stages 0 to 5 keep about 230 to 290 ps of setup slack after
# routing. Repair therefore brings every stage register's D to 200 ps here, by
# a setup uncertainty that replaces the clock's 28 ps at those registers for
# this repair only. On tile-route-5 stages 6 and 7 ended at 151.5 and 120.4 ps.
set stage_margin 200
set stage_clock_pins {}
foreach cell [all_registers -edge_triggered -cells] {
  if { [regexp {(?:^|[./])s[0-7]_} [get_full_name $cell]] } {
    foreach pin [get_pins -of_objects $cell] {
      if { [get_property $pin lib_pin_name] == "CLK" } {
        lappend stage_clock_pins $pin
      }
    }
  }
}
if { [llength $stage_clock_pins] < 3000 } {
  error "cts_repair: only [llength $stage_clock_pins] stage registers found"
}
set_clock_uncertainty -setup [expr { 28 + $stage_margin }] $stage_clock_pins
repair_timing_helper
unset_clock_uncertainty -setup $stage_clock_pins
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
