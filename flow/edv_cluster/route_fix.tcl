# Markers left by the detailed route: their nets are routed again
#
# Not part of the flow: on cluster-route-9 the router's first pass here took
# 2 markers to 1,537 and the second to 1,492, and the step was stopped.
# The signal nets of each marker, and the other nets of the cells that they
# join, lose their wires and are routed again on new guides. Any marker left
# fails the step.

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

# Detailed routing can stop with DRT-1231 (a pin without an access point)
# on a cell whose nets kept their wires (first start of cluster-route-9);
# the wires of every net on that cell are then destroyed too, and routing
# runs again.
proc rf_route_nets_of_inst { block name } {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if { $inst == "NULL" } {
    error "route_fix: no cell $name for a pin without access point"
  }
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set fix_report $::env(REPORTS_DIR)/5_route_fix_drc.rpt
proc rf_detailed_route { } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt -droute_end_iter 20 -verbose 1
}
for { set attempt 1 } { 1 } { incr attempt } {
  set drt_log ""
  if { ![catch { tee -variable drt_log rf_detailed_route } err] } {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $drt_log]
  if { $attempt >= 4 || [llength $pins] == 0 } {
    error "route_fix: detailed routing failed on attempt $attempt: $err"
  }
  foreach { - pin } $pins {
    set name [string range $pin 0 [expr { [string last / $pin] - 1 }]]
    puts "route_fix: attempt $attempt stopped at $pin; [rf_route_nets_of_inst $block $name] nets of its cell routed again"
  }
}
if { ![design_is_routed] } {
  error "route_fix: unrouted nets after detailed routing"
}
lassign [rf_marker_nets $fix_report] left -
if { $left > 0 } {
  error "route_fix: $left markers left after the nets were routed again"
}
file copy -force $fix_report $report
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
