# Flop cloning before the clock tree

source $::env(EDV_ROOT)/flow/edv_tile/cts_wires.tcl
source $::env(EDV_ROOT)/flow/common/clone_flops.tcl

set fanout_limit 24

# Bad inputs for the checks below. With limit, cloning stops at twice the
# limit, so flops are left over. With polarity, the first inverter that the
# step adds is bypassed, so its sinks see the wrong value.
set bad_input [expr { [info exists ::env(EDV_CLONE_BAD_INPUT)] ? $::env(EDV_CLONE_BAD_INPUT) : {} }]
if { [lsearch -exact {{} limit polarity} $bad_input] < 0 } {
  error "clone_flops: EDV_CLONE_BAD_INPUT is limit or polarity, not $bad_input"
}
set clone_limit $fanout_limit
if { $bad_input == "limit" } {
  set clone_limit [expr { 2 * $fanout_limit }]
  puts "Bad input: flops are cloned to $clone_limit loads and checked at $fanout_limit"
}

estimate_parasitics -placement
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set area_before [standard_cell_area]
set start [clock milliseconds]

set sinks_before [flop_sink_map]
set figures [clone_flops $clone_limit]

if { $bad_input == "polarity" } {
  set block [ord::get_db_block]
  set inverter NULL
  foreach base_name [dict get $figures cloned] {
    foreach member [flop_family $block [$block findInst $base_name]] {
      set inverter [$block findInst [$member getName]_QN_inv]
      if { $inverter != "NULL" } {
        break
      }
    }
    if { $inverter != "NULL" } {
      break
    }
  }
  if { $inverter == "NULL" } {
    error "clone_flops: no inverter to bypass"
  }
  set name [$inverter getName]
  set input [[$inverter findITerm A] getNet]
  foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts "Bad input: the sinks of $name are moved onto its input"
}
check_clone_sinks $sinks_before

# legalize
global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# The copies and their inverters drive their groups without the buffer trees
# that placement had sized, and scan flops are dont_use to the resizer. Paths
# through them are repaired back to the slack we started with, so that the
# step costs no setup slack. Gate cloning stays off, since a cloned gate adds
# a load to a flop net.
estimate_parasitics -placement
repair_timing -setup -skip_gate_cloning -setup_margin [expr { max(0.0, $setup_before) }]
detailed_placement

check_placement -verbose

estimate_parasitics -placement
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set area_after [standard_cell_area]
set counts_after [flop_load_counts]
set seconds [expr { ([clock milliseconds] - $start) / 1000.0 }]

# report
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set lines {}
lappend lines "Flop cloning at $clone_limit loads, checked at $fanout_limit"
lappend lines [format "%-28s %10s" flops [dict get $figures flops]]
lappend lines [format "%-28s %10s" "flops over the limit" [dict get $figures over_before]]
lappend lines [format "%-28s %10s" "flops cloned" [llength [dict get $figures cloned]]]
lappend lines [format "%-28s %10s" "clones added" [dict get $figures clones_added]]
lappend lines [format "%-28s %10s" "tree cells removed" [dict get $figures repeaters_removed]]
lappend lines [format "%-28s %10s" "inverters added" [dict get $figures inverters_added]]
lappend lines [format "%-28s %10.2f" "area added by cloning (um2)" \
  [expr { double([dict get $figures area_added]) / $dbu / $dbu }]]
lappend lines [format "%-28s %10s" "passes" [dict get $figures passes]]
lappend lines [format "%-28s %10s %10s" "" before after]
lappend lines [format "%-28s %10d %10d" "largest load count" \
  [dict get $figures largest_before] [lindex $counts_after 0 1]]
lappend lines [format "%-28s %10.1f %10.1f" "standard cell area (um2)" $area_before $area_after]
lappend lines [format "%-28s %10.1f %10.1f" "worst setup slack (ps)" $setup_before $setup_after]
lappend lines [format "%-28s %10.1f %10.1f" "worst hold slack (ps)" $hold_before $hold_after]
lappend lines [format "%-28s %10.1f" "runtime (s)" $seconds]
puts [join $lines \n]
lappend lines ""
lappend lines "cloned: [dict get $figures cloned]"
set report [open $::env(REPORTS_DIR)/4_clone_flops.rpt w]
puts $report [join $lines \n]
close $report

check_flop_fanout $fanout_limit $counts_after
