# Routed-database ECO: slew and hold repair, then an incremental route
#
# Reads 6_final.odb with the final extraction at each corner and writes
# 6_1_fill.odb, from which the flow's final report and GDS steps run again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min

# places and masters before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Slew, with the scan enable free for this repair only, as in placement.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# hold, functional mode
repair_timing_helper -hold

# Hold, shift mode. The shift SDC is read over the functional one: it gives
# the scan enable its port budget and the same clocks.
unset_case_analysis [get_ports scan_en]
set ::clock_tree_built 1
read_sdc $::env(EDV_ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing_helper -hold

detailed_placement
check_placement -verbose

# Wires of every net on a new, moved or resized cell are routed again.
set changed [dict create]
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  if { ![dict exists $before $name] } {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $new_cells new cells, [dict size $changed] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 20 -verbose 1
if { ![design_is_routed] } {
  error "ECO: unrouted nets after detailed routing"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
