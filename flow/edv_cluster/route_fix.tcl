# Markers left by the detailed route: their nets are routed again
#
# The router's passes end at DETAILED_ROUTE_END_ITERATION. Markers that
# stayed through its last passes lay on M3 between the via stacks of an M5
# supply strap (cluster-route-8). Here the signal nets of each marker, and
# the other nets of the cells that they join, lose their wires and are
# routed again on new guides. Any marker left fails the step.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# signal nets named by the router's marker report
proc rf_marker_nets { file_name } {
  set stream [open $file_name]
  set text [read $stream]
  close $stream
  set markers [regexp -all -line {^violation type:} $text]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
      continue
    }
    foreach source [split [string trim $sources] " "] {
      if { [regexp {^net:(\S+)$} $source -> name] && $name ni {VDD VSS} } {
        dict set nets $name 1
      }
    }
  }
  return [list $markers [dict keys $nets]]
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if { ![file exists $report] } {
  error "route_fix: no marker report $report"
}
lassign [rf_marker_nets $report] markers names
puts "route_fix: $markers markers, [llength $names] signal nets in them"
if { $markers == 0 } {
  exit
}
if { [llength $names] == 0 } {
  error "route_fix: $markers markers name no signal net"
}

set block [ord::get_db_block]
set nets [dict create]
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "route_fix: no net $name"
  }
  dict set nets $name $net
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      set other_net [$other getNet]
      if { $other_net != "NULL" && ![$other_net isSpecial] } {
        dict set nets [$other_net getName] $other_net
      }
    }
  }
}

global_route -start_incremental
foreach net [dict values $nets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "route_fix: [dict size $nets] nets routed again: [dict keys $nets]"
global_route -end_incremental

set fix_report $::env(REPORTS_DIR)/5_route_fix_drc.rpt
detailed_route -output_drc $fix_report -droute_end_iter 20 -verbose 1
if { ![design_is_routed] } {
  error "route_fix: unrouted nets after detailed routing"
}
lassign [rf_marker_nets $fix_report] left -
if { $left > 0 } {
  error "route_fix: $left markers left after the nets were routed again"
}
file copy -force $fix_report $report
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
