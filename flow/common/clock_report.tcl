# Clock latency and skew at every sink, by group

# groups is a list of {label pattern ...}. A sink's instance joins the first
# group with a matching pattern, and the rest join "other". Arrivals are the
# propagated rise arrivals at the sinks' clock pins, in ps.
proc clock_sink_arrivals { clock_name groups } {
  set stats [dict create]
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach cell [get_cells -hierarchical *] {
    if { [regexp {^(edv_tile|fakeram)} [get_property $cell ref_name]] } {
      foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  foreach pin [dict values $sinks] {
    set clocks [get_property $pin clocks]
    if { [lsearch -exact [lmap clock $clocks { get_name $clock }] $clock_name] < 0 } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { $late == "" || $early == "" } {
      error "clock_report: no arrival at [get_full_name $pin]"
    }
    set name [get_full_name $cell]
    set label other
    foreach { group_label patterns } $groups {
      foreach pattern $patterns {
        if { [string match $pattern $name] || [string match $pattern [get_property $cell ref_name]] } {
          set label $group_label
          break
        }
      }
      if { $label != "other" } {
        break
      }
    }
    dict lappend stats $label [list $early $late]
  }
  return $stats
}

proc write_clock_report { file_name clock_names groups } {
  set out [open $file_name w]
  puts $out [format "%-12s %-14s %6s %8s %8s %8s %8s" clock sinks count early mean late skew]
  foreach clock_name $clock_names {
    set stats [clock_sink_arrivals $clock_name $groups]
    if { [dict size $stats] == 0 } {
      error "clock_report: no sink on clock $clock_name"
    }
    set all_early 1e30
    set all_late -1e30
    dict for { label arrivals } $stats {
      set early 1e30
      set late -1e30
      set sum 0.0
      foreach arrival $arrivals {
        lassign $arrival min max
        set early [expr { min($early, $min) }]
        set late [expr { max($late, $max) }]
        set sum [expr { $sum + $max }]
      }
      set all_early [expr { min($all_early, $early) }]
      set all_late [expr { max($all_late, $late) }]
      puts $out [format "%-12s %-14s %6d %8.1f %8.1f %8.1f %8.1f" $clock_name $label \
        [llength $arrivals] $early [expr { $sum / [llength $arrivals] }] $late [expr { $late - $early }]]
    }
    puts $out [format "%-12s %-14s %6s %8.1f %8s %8.1f %8.1f" $clock_name all "" $all_early "" $all_late \
      [expr { $all_late - $all_early }]]
  }
  close $out
  puts [read [open $file_name]]
}
