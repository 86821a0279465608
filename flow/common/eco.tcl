# Slew and hold repair on the routed database, then an incremental route

# final extraction at each corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(EDV_ROOT)/flow/common/hold_cells.tcl
report_worst_slack -max
report_worst_slack -min

# places and masters before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# M7 straps over the tile centres, where the level asks for them
# (flow/edv_cluster/tile_straps.tcl). Signal wires that they cover are left to
# the detailed route below.
if { [info exists ::env(EDV_ECO_TILE_STRAPS)] } {
  source $::env(EDV_ROOT)/flow/edv_cluster/tile_straps.tcl
  puts "ECO: [add_tile_straps $::env(EDV_ECO_TILE_STRAPS)] tiles get M7 straps at their centre"
}

remove_fillers
global_route -start_incremental

# Clock repeaters, where the level asks for them (flow/edv_cluster/clock_repeaters.tcl).
# The limit is in ps at the slowest corner.
if { [info exists ::env(EDV_ECO_CLOCK_SLEW)] } {
  source $::env(EDV_ROOT)/flow/edv_cluster/clock_repeaters.tcl
  puts "ECO: [repeat_slow_clock_nets $::env(EDV_ECO_CLOCK_SLEW)] clock nets repeated"
}

# The clock network's cells keep their masters and places through the
# repairs, so that the tree is changed only by the repeaters above.
set clock_cells {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend clock_cells $inst
    }
  }
}
puts "ECO: [llength $clock_cells] clock network cells held"

# Slew, with the scan enable free for this repair only, as in placement.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# Setup, where the level asks for it. On the cluster the reset fan-out's
# BUFx2 repeaters and the gather registers' hold buffers were left behind
# setup after the global route's hold repair (cluster-grt-6).
if { [info exists ::env(EDV_ECO_SETUP)] && $::env(EDV_ECO_SETUP) == 1 } {
  repair_timing_helper -setup
}

# hold, functional mode
edv_with_hold_cells { repair_timing_helper -hold }

# Hold, shift mode. The shift SDC is read over the functional one, and it
# gives the scan enable its port budget with the same clocks.
unset_case_analysis [get_ports scan_en]
set ::clock_tree_built 1
read_sdc $::env(EDV_ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
edv_with_hold_cells { repair_timing_helper -hold }

foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

# Only new and resized cells move. Every cell with its old master and place
# is locked while the new ones are legalized, so that the wires of cells that
# did not change stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if { [dict get $before $name] == $now } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $locked] unchanged cells locked for legalization"
# A new cell that abuts a routed cell can take its pin's last access point
# (DRT-1231 on a flop's SE pin beside a new buffer, runs/tile-eco-2.rst), so
# new and resized cells keep one site free on either side.
set padded 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![[$inst getMaster] isFiller] } {
    dpl::set_padding_inst $inst 1 1
    incr padded
  }
}
puts "ECO: $padded new or resized cells padded by one site"
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    dpl::set_padding_inst $inst 0 0
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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

# The router rips up the clock root nets beside its markers too. With their
# double-spacing rule, cluster-eco-2's first route stalled at 2,117 markers,
# 926 of them between such nets and the M1 and M2 rails, so every net is
# routed with the default rule here.
set rules_dropped 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr rules_dropped
  }
}
puts "ECO: non-default rule taken off $rules_dropped nets"

global_route -end_incremental

# Detailed routing can stop with DRT-1231 (a pin without an access point) on
# a pin whose net kept its wires (runs/tile-eco-1.rst). The wires of every
# net on that pin's cell are then destroyed too, and routing runs again.
proc eco_route_nets_of_inst { block name } {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if { $inst == "NULL" } {
    error "ECO: no cell $name for a pin without access point"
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
set ::eco_route_passes 20
if { [info exists ::env(EDV_ECO_ROUTE_PASSES)] } {
  set ::eco_route_passes $::env(EDV_ECO_ROUTE_PASSES)
}
proc eco_detailed_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter $::eco_route_passes -verbose 1
}
set attempt 0
while { 1 } {
  incr attempt
  set drt_log ""
  if { ![catch { tee -variable drt_log eco_detailed_route } err] } {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $drt_log]
  if { $attempt >= 4 || [llength $pins] == 0 } {
    error "ECO: detailed routing failed on attempt $attempt: $err"
  }
  foreach {- pin} $pins {
    set name [string range $pin 0 [expr { [string last / $pin] - 1 }]]
    set n [eco_route_nets_of_inst $block $name]
    puts "ECO: attempt $attempt stopped at $pin; $n nets of $name routed again"
  }
}
if { ![design_is_routed] } {
  error "ECO: unrouted nets after detailed routing"
}
# The router ends after its last pass with whatever markers are left, so any
# marker left fails the ECO (tile-eco-4 ended with 246 and wrote its
# database).
set drc_stream [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $drc_stream]]
close $drc_stream
if { $markers > 0 } {
  orfs_write_db $::env(RESULTS_DIR)/6_eco_unfinished.odb
  error "ECO: $markers routing rule markers left after detailed routing, database in 6_eco_unfinished.odb"
}

# The flow's final report and GDS steps run again from 6_1_fill.odb
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
