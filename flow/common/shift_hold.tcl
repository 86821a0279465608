# Shift-mode scan enable fanout and hold repair, after the clock tree

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(EDV_ROOT)/flow/common/hold_cells.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1

# Shift SDC alone. The flow times the functional mode, where scan_en is held
# at 0, so the paths from scan_en to the flops' SE pins get no hold repair
# there. The routed tile missed hold by 58.0 ps at SS on 55 of them in shift
# (runs/tile-route-4.rst).
read_sdc $::env(EDV_SHIFT_SDC)
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
# clock wires on M5, as in the tree step
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "Shift mode, all paths:"
report_worst_slack -max
report_worst_slack -min

# Scan enable fanout. The flop clones join the scan enable's leaf nets, which
# placement had already buffered, so some of them reached 187 SE pins over
# 70 x 72 um behind one BUFx24. Placement's wire estimate kept those nets
# under the slew limit, while the routed tile read up to 0.96 ns on them
# (runs/tile-route-5.rst). Scan nets are split here to at most 32 loads, a
# limit that holds in this session only and is not written to the flow's SDC.
# Functional nets are held, because the split is timed at the shift clock.
# On tile-route-5 it had put BUFx2 buffers with 32 loads into stage 6 and 7
# paths, 124 and 104 ps each on the routed tile.
source $::env(EDV_ROOT)/flow/common/scan_nets.tcl
report_scan_net_slew

# The split repairs slew with a margin of its own (EDV_SCAN_SLEW_MARGIN, in
# percent, 20 unless set), because the functional SDC holds scan_en constant
# and no later repair in the flow sees these nets. On tile-route-6 signoff
# read 33 SE pins at up to 0.327 ns against the 0.32 ns limit, where this
# session's placement estimate had kept them under it. The routed-database ECO
# at a 10% margin found 19 such nets on the flow's own SPEF (tile-eco-3).
set scan_slew_margin [expr { [info exists ::env(EDV_SCAN_SLEW_MARGIN)] ? $::env(EDV_SCAN_SLEW_MARGIN) : 20 }]
set flow_slew_margin [expr { [info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : "" }]
set ::env(SLEW_MARGIN) $scan_slew_margin
repair_scan_nets 32
if { $flow_slew_margin == "" } {
  unset ::env(SLEW_MARGIN)
} else {
  set ::env(SLEW_MARGIN) $flow_slew_margin
}
report_scan_net_slew
detailed_placement
estimate_parasitics -placement

# Hold is repaired only on the paths from scan_en and scan_in. Register to
# register paths are excluded by a false path that lives only in this
# session, because the functional repair has already given the scan links
# their hold margin and they would otherwise take a second, larger one here.
set scan_names {}
foreach port [get_ports {scan_en scan_in[*]}] {
  lappend scan_names [get_full_name $port]
}
set other_inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $scan_names } {
    lappend other_inputs $port
  }
}
set_false_path -hold -from [all_registers]
set_false_path -hold -from $other_inputs
puts "Shift mode, paths from the scan ports:"
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end

# The margin covers the move from placement to routed parasitics. The same
# paths read 49.1 ps here against 58.0 ps on the routed tile.
set shift_hold_margin [expr { [info exists ::env(EDV_SHIFT_HOLD_MARGIN)] ? $::env(EDV_SHIFT_HOLD_MARGIN) : 15 }]
edv_with_hold_cells { repair_timing -hold -hold_margin $shift_hold_margin -skip_gate_cloning -verbose }
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Shift mode, paths from the scan ports, after the repair:"
report_worst_slack -min
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
if { $worst < $shift_hold_margin } {
  puts "Warning: shift hold from the scan ports is $worst ps after the repair, under its $shift_hold_margin ps margin"
}

# 4_cts.odb is written again, while 4_cts.sdc keeps the functional constraints
# as the clock tree step wrote them.
global_connect
write_db $::env(RESULTS_DIR)/4_cts.odb
