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

# places and masters before the repair, and the pins of each net
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set net_pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set net_pins_before [$net getName] [eco_net_pins $net]
  }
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
# The limit is in ps at the slowest corner. With EDV_ECO_CLOCK_SINGLE_LOADS = 1
# a net with one load is repeated too.
if { [info exists ::env(EDV_ECO_CLOCK_SLEW)] } {
  source $::env(EDV_ROOT)/flow/edv_cluster/clock_repeaters.tcl
  set single_loads [expr { [info exists ::env(EDV_ECO_CLOCK_SINGLE_LOADS)] && $::env(EDV_ECO_CLOCK_SINGLE_LOADS) == 1 }]
  puts "ECO: [repeat_slow_clock_nets $::env(EDV_ECO_CLOCK_SLEW) $single_loads] clock nets repeated"
}

# Port registers onto leaf nets nearer their clock's mean arrival, measured
# as for the port budgets (flow/edv_cluster/port_clocks.tcl), where the level
# asks for it: the window and the reach in ps and um, and the most registers
# a leaf takes.
if { [info exists ::env(EDV_ECO_PORT_ALIGN)] } {
  source $::env(EDV_ROOT)/flow/edv_cluster/sram_clocks.tcl
  source $::env(EDV_ROOT)/flow/edv_cluster/tile_clocks.tcl
  source $::env(EDV_ROOT)/flow/edv_cluster/port_clocks.tcl
  # the mean clock arrival as the constraints' helper measures it
  source /opt/signoff/sdc.tcl
  lassign $::env(EDV_ECO_PORT_ALIGN) align_window align_reach align_most
  puts "ECO: [align_port_registers {clk fabric_clk} $align_window $align_reach $align_most 1] port registers moved to other leaf nets"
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

# Hold buffers that cost setup. The shift-mode hold repair of cluster-eco-3
# timed its buffers against shift's 10 ns clock, and put them on gates that
# functional paths share (runs/cluster-eco-4.rst). Where the level asks for
# it, each hold buffer whose output misses setup by more than the first
# figure (ps) goes, worst first, if at both corners the functional hold slack
# at its output exceeds its own delay by the second figure. The slacks are
# read again after each removal.
proc eco_hold_room { cell } {
  set in_pin [get_pins -of_objects $cell -filter "direction==input"]
  set out_pin [get_pins -of_objects $cell -filter "direction==output"]
  # the cell's delay at the fast corner (earliest arrivals) and at the slow
  # corner (latest arrivals)
  set delay(fast) [expr { max([get_property $out_pin arrival_min_rise] - [get_property $in_pin arrival_min_rise],
                              [get_property $out_pin arrival_min_fall] - [get_property $in_pin arrival_min_fall]) }]
  set delay(slow) [expr { max([get_property $out_pin arrival_max_rise] - [get_property $in_pin arrival_max_rise],
                              [get_property $out_pin arrival_max_fall] - [get_property $in_pin arrival_max_fall]) }]
  set room 1e9
  foreach scene {slow fast} {
    foreach end [find_timing_paths -through $out_pin -path_delay min -scenes $scene -group_path_count 1] {
      set room [expr { min($room, [get_property $end slack] - $delay($scene)) }]
    }
  }
  return $room
}
if { [info exists ::env(EDV_ECO_UNHOLD)] } {
  lassign $::env(EDV_ECO_UNHOLD) unhold_setup unhold_room
  set candidates {}
  foreach cell [get_cells -quiet hold*] {
    set master [get_property $cell ref_name]
    if { ![regexp {^(HB|BUF)} $master] } {
      continue
    }
    set slack [get_property [get_pins -of_objects $cell -filter "direction==output"] slack_max]
    if { $slack < $unhold_setup } {
      lappend candidates [list [get_full_name $cell] $slack]
    }
  }
  set removed 0
  set kept 0
  foreach entry [lsort -real -index 1 $candidates] {
    set cell [get_cells [lindex $entry 0]]
    set out_pin [get_pins -of_objects $cell -filter "direction==output"]
    if { [get_property $out_pin slack_max] >= $unhold_setup } {
      continue
    }
    if { [eco_hold_room $cell] < $unhold_room } {
      incr kept
      continue
    }
    # remove_buffers refuses these cells (RSZ-0097), so the loads move to
    # the input net by odb
    set inst [$block findInst [get_full_name $cell]]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if { [llength [$out_net getBTerms]] > 0 || [$in_net isSpecial] || [$out_net isSpecial] } {
      incr kept
      continue
    }
    foreach iterm [$out_net getITerms] {
      if { [$iterm getInst] != $inst } {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }
  puts "ECO: [llength $candidates] hold buffers under $unhold_setup ps of setup slack, $removed removed, $kept kept for their hold"
  # report_worst_slack read -1705.60 ps here on cluster-eco-3, against
  # -112.87 ps on the worst path that report_checks found, so the paths are
  # reported instead
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
}

# Setup, where the level asks for it. On the cluster the reset fan-out's
# BUFx2 repeaters and the gather registers' hold buffers were left behind
# setup after the global route's hold repair (cluster-grt-6).
# With EDV_ECO_SETUP = 2 the repair only resizes and swaps pins, so that it
# makes no net without parasitics.
if { [info exists ::env(EDV_ECO_SETUP)] && $::env(EDV_ECO_SETUP) == 1 } {
  repair_timing_helper -setup
} elseif { [info exists ::env(EDV_ECO_SETUP)] && $::env(EDV_ECO_SETUP) == 2 } {
  repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal
}

# hold, functional mode
edv_with_hold_cells { repair_timing_helper -hold }

# Hold, shift mode. The shift SDC is read over the functional one, and it
# gives the scan enable its port budget with the same clocks.
unset_case_analysis [get_ports scan_en]
set scan_only [expr { [info exists ::env(EDV_ECO_SHIFT_SCAN_ONLY)] && $::env(EDV_ECO_SHIFT_SCAN_ONLY) == 1 }]
if { $scan_only } {
  # The functional SDC's hold exceptions between the two clocks outlive the
  # shift SDC read over it, and hid scan_en's fabric_clk-launched hold paths
  # that signoff's shift mode times (runs/cluster-eco-4.rst).
  # Its max delays between them bound scan_en's shift paths to 938 ps, so
  # that the hold repair found no setup room on them, and its setup false
  # paths from the scan ports are functional only.
  unset_path_exceptions -from [get_clocks clk] -to [get_clocks fabric_clk]
  unset_path_exceptions -from [get_clocks fabric_clk] -to [get_clocks clk]
  unset_path_exceptions -setup -from [get_ports {scan_in[*]}]
  unset_path_exceptions -setup -to [get_ports {scan_out[*]}]
}
set ::clock_tree_built 1
read_sdc $::env(EDV_ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
if { $scan_only } {
  # Shift's clock is 10 ns, so a shift repair cannot see functional setup.
  # Its hold repair takes only the paths that start at the scan ports; the
  # others have the same hold paths as in func, repaired above.
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [string map {\\ {}} [$inst getName]]
    }
  }
  set_false_path -hold -from [all_registers]
  set macro_cells [get_cells $macros]
  if { [llength $macro_cells] != [llength $macros] } {
    error "ECO: [llength $macros] macros in the database, [llength $macro_cells] found by name"
  }
  set_false_path -hold -from $macro_cells
  set other_ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if { $name ni {clk fabric_clk scan_en} && ![string match scan_in* $name] } {
      lappend other_ports $port
    }
  }
  set_false_path -hold -from $other_ports
  puts "ECO: shift hold repair on scan_en and [llength [get_ports scan_in*]] scan inputs only"
  report_worst_slack -min
}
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
# and every net whose pins changed, such as those of a removed buffer
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] != [eco_net_pins $net] } {
    dict set changed $name $net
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
