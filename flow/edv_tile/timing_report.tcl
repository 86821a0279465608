# Tile timing summary, with the worst path of each ring stage

# Stage registers are named s<stage>_<signal>, so a part of the instance
# name that starts with s<stage>_ gives the stage.
proc stage_data_pins { } {
  set pins {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    if { [get_property $pin lib_pin_name] != "D" } {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if { [regexp {(?:^|[./])s([0-7])_} $inst -> stage] } {
      dict lappend pins $stage $pin
    }
  }
  return $pins
}

proc scene_slack { kind scene min_max } {
  if { $kind == "worst" } {
    set slack [sta::worst_slack_scene [sta::find_scene $scene] $min_max]
  } else {
    set slack [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max]
  }
  return [sta::time_sta_ui $slack]
}

proc worst_pin { pins } {
  set worst {}
  set worst_slack 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { $slack != "INF" && $slack < $worst_slack } {
      set worst_slack $slack
      set worst $pin
    }
  }
  return [list $worst $worst_slack]
}

proc master_count { pattern } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      incr count
    }
  }
  return $count
}

proc flavour_share { flavour } {
  set total 0
  set counted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "CORE" } {
      continue
    }
    incr total
    if { [string match *_ASAP7_75t_$flavour [$master getName]] } {
      incr counted
    }
  }
  return [list $counted $total]
}

proc write_timing_report { file_name } {
  set report [open $file_name w]

  set setup_wns [scene_slack worst slow max]
  set setup_tns [scene_slack total slow max]
  set hold_wns [scene_slack worst fast min]
  set hold_slow [scene_slack worst slow min]
  lassign [flavour_share SL] slvt cells
  puts $report [format "setup WNS (slow)  %8.1f ps" $setup_wns]
  puts $report [format "setup TNS (slow)  %8.1f ps" $setup_tns]
  puts $report [format "hold WNS (fast)   %8.1f ps" $hold_wns]
  puts $report [format "hold WNS (slow)   %8.1f ps" $hold_slow]
  puts $report [format "SLVT cells        %8d of %d (%.1f%%)" $slvt $cells [expr { 100.0 * $slvt / $cells }]]
  puts $report [format "scan flops        %8d" [master_count SDF*]]
  puts $report [format "clock gates       %8d" [master_count ICG*]]
  puts $report ""

  # worst endpoint of each stage
  set stages [stage_data_pins]
  set worst_of {}
  foreach stage [lsort -integer [dict keys $stages]] {
    lassign [worst_pin [dict get $stages $stage]] pin slack
    dict set worst_of $stage $pin
    puts $report [format "stage %d  %5d endpoints  worst %8.1f ps  %s" $stage \
      [llength [dict get $stages $stage]] $slack [get_full_name $pin]]
  }
  close $report

  foreach stage [dict keys $worst_of] {
    report_checks -scenes slow -path_delay max -to [dict get $worst_of $stage] \
      -fields {slew cap fanout} -digits 1 >> $file_name
  }
  report_checks -scenes slow -path_delay max -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 >> $file_name
  report_checks -scenes fast -path_delay min -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 >> $file_name
  puts "Timing report in $file_name"
  puts [exec head -[expr { 8 + [dict size $worst_of] }] $file_name]
}
