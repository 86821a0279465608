# Placed timing at both corners, worst paths with their levels and length,
# channel congestion from a global route, and the layout pictures

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(EDV_ROOT)/flow/edv_cluster/checks.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(EDV_CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set timing_file $::env(REPORTS_DIR)/3_place_timing.rpt
set paths_file $::env(REPORTS_DIR)/3_place_paths.rpt
set congestion_file $::env(REPORTS_DIR)/3_place_congestion.rpt

# Location of a timing pin in um, from its instance pin or port
proc pin_xy { pin } {
  if { [$pin is_top_level_port] } {
    set object [[ord::get_db_block] findBTerm [get_full_name $pin]]
  } else {
    set object [sta::sta_to_db_pin $pin]
  }
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# One line a path: slack, cells between the registers, the straight distance
# from start to end, and the length of the wires the path runs along.
proc path_line { path_end } {
  set pins [lreverse [[$path_end path] pins]]
  while { [llength $pins] > 1 && [sta::is_clock [lindex $pins 0]] } {
    set pins [lrange $pins 1 end]
  }
  set cells -1
  set wire 0.0
  set previous {}
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    if { $previous != {} && [$pin is_load] } {
      lassign $previous px py
      set wire [expr { $wire + abs($x - $px) + abs($y - $py) }]
    }
    if { [$pin is_driver] } {
      incr cells
    }
    set previous [list $x $y]
  }
  set start [lindex $pins 0]
  set end [lindex $pins end]
  lassign [pin_xy $start] sx sy
  lassign [pin_xy $end] ex ey
  return [format "%8.1f %4d %7.1f %7.1f  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
    $cells [expr { abs($ex - $sx) + abs($ey - $sy) }] $wire \
    [get_full_name $start] [get_full_name $end]]
}

# Worst slack in ps of the paths that one clock captures. Path objects live
# only until the next search, so the slack is read at once.
proc worst_slack { delay corner clock } {
  set paths [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] \
    -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return nan
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# summary
set summary {}
foreach corner {slow fast} {
  foreach clock {clk fabric_clk} {
    lappend summary [format "%-5s %-10s setup %8.1f hold %8.1f" $corner $clock \
      [worst_slack max $corner $clock] [worst_slack min $corner $clock]]
  }
}
set stream [open $timing_file w]
puts $stream "Placed timing, ideal clocks, placement parasitics (ps)\n"
puts $stream [join $summary "\n"]
puts $stream ""
close $stream
foreach line $summary {
  puts "timing: $line"
}
report_tns -digits 1 >> $timing_file
report_wns -digits 1 >> $timing_file
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $timing_file
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $timing_file

# Failing endpoints at the slow corner by unit, then the worst path of each
# unit and the 100 worst endpoints
set units {}
set worst_paths {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 20000 \
                   -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  set endpoint [get_full_name [$path_end pin]]
  regsub {\.[^.]*$} $endpoint {} unit
  if { ![dict exists $units $unit] } {
    dict set units $unit [list [sta::time_sta_ui [$path_end slack]] 0 0.0]
    lappend worst_paths [path_line $path_end]
  }
  lassign [dict get $units $unit] worst count total
  dict set units $unit [list $worst [incr count] [expr { $total + [sta::time_sta_ui [$path_end slack]] }]]
}
set stream [open $paths_file w]
puts $stream "Failing endpoints at the slow corner by unit (ps)\n"
puts $stream "   worst  endpoints       total  unit"
dict for {unit figures} $units {
  lassign $figures worst count total
  puts $stream [format "%8.1f %10d %11.1f  %s" $worst $count $total $unit]
}
puts $stream "\nWorst path of each unit: slack, cells, start to end distance, wire length\n"
puts $stream "   slack cells  dist um  wire um  startpoint -> endpoint"
puts $stream [join $worst_paths "\n"]
puts $stream "\nWorst endpoints\n"
puts $stream "   slack cells  dist um  wire um  startpoint -> endpoint"
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100 \
                   -endpoint_path_count 1 -sort_by_slack] {
  puts $stream [path_line $path_end]
}
close $stream

# congestion
source $::env(FASTROUTE_TCL)
# The clock and scan_en have no tree yet, so nets above 1000 pins are left
# out. Two rounds of rerouting show where the overflow stays, and each further
# round costs minutes.
global_route -allow_congestion -congestion_iterations 2 -skip_large_fanout_nets 1000 \
  -congestion_report_file $congestion_file -verbose

# Overflow by region: over the tiles, in the middle channel between the
# rows, in the centre between the tile blocks, and in the other gaps
set tiles {}
set north_bottom 1e9
set south_top 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "edv_tile" } {
    continue
  }
  set box [box_microns [$inst getBBox]]
  lappend tiles $box
  if { [$inst getOrient] == "R0" } {
    set north_bottom [expr { min($north_bottom, [lindex $box 1]) }]
  } else {
    set south_top [expr { max($south_top, [lindex $box 3]) }]
  }
}
# The centre is the widest gap between tile columns.
set edges [lsort -real -unique [concat {*}[lmap box $tiles { list [lindex $box 0] [lindex $box 2] }]]]
set centre_west 0
set centre_east 0
for { set i 1 } { $i < [llength $edges] - 1 } { incr i 2 } {
  set west [lindex $edges $i]
  set east [lindex $edges [expr { $i + 1 }]]
  if { $east - $west > $centre_east - $centre_west } {
    set centre_west $west
    set centre_east $east
  }
}
set stream [open $congestion_file]
set text [read $stream]
close $stream
set overflow [dict create]
foreach { match amount x0 y0 x1 y1 } [regexp -all -inline \
    {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  set x [expr { ($x0 + $x1) / 2 }]
  set y [expr { ($y0 + $y1) / 2 }]
  set region "other gaps"
  if { $x > $centre_west && $x < $centre_east } {
    set region centre
  } elseif { $y > $south_top && $y < $north_bottom } {
    set region "middle channel [expr { $x < $centre_west ? "west" : "east" }]"
  } else {
    foreach tile $tiles {
      lassign $tile tx0 ty0 tx1 ty1
      if { $x > $tx0 && $x < $tx1 && $y > $ty0 && $y < $ty1 } {
        set region "over tiles [expr { $x < $centre_west ? "west" : "east" }]"
        break
      }
    }
  }
  dict incr overflow $region $amount
}
set stream [open $::env(REPORTS_DIR)/3_place_congestion_regions.rpt w]
puts $stream "Global route overflow by region, in routing-grid edges"
dict for {region amount} $overflow {
  puts $stream [format "%8d  %s" $amount $region]
  puts [format "congestion: %8d  %s" $amount $region]
}
close $stream

# pictures
if { [ord::openroad_gui_compiled] } {
  gui::show "source $::env(EDV_ROOT)/flow/edv_cluster/place_images.tcl" false
}
