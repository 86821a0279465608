# Last-level clock buffers placed among their sinks

# A last-level buffer is a tree buffer (clkbuf_*, not a leaf buffer) that
# drives no other tree buffer.
proc cs_last_level_buffers { block } {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name] } {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if { $input == "NULL" || $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    set net [$output getNet]
    set last 1
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] || ![$iterm isOutputSignal] } {
        set sink_name [[$iterm getInst] getName]
        if { [string match clkbuf_* $sink_name] && ![string match clkbuf_leaf_* $sink_name] } {
          set last 0
          break
        }
      }
    }
    if { $last } {
      lappend found $inst
    }
  }
  return $found
}

proc cs_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Each last-level buffer moves to the centre of its sinks' bounding box
# when it lies more than reach um from it, and sinks that are still more
# than reach um away go to a copy of the buffer at their centroid, driven
# from the same input net. Returns the buffers moved and the copies made.
proc split_far_clock_sinks { reach_um } {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set moved 0
  set copies 0
  foreach inst [cs_last_level_buffers $block] {
    set in_net [[$inst findITerm A] getNet]
    set net [[$inst findITerm Y] getNet]
    set sinks [cs_sinks $net]
    if { $in_net == "NULL" || [llength $sinks] == 0 } {
      error "clock_split: [$inst getName] is not connected"
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      lappend xs $sink_x
      lappend ys $sink_y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set centre_x [expr { ([lindex $xs 0] + [lindex $xs end]) / 2 }]
    set centre_y [expr { ([lindex $ys 0] + [lindex $ys end]) / 2 }]
    lassign [$inst getLocation] x y
    if { abs($centre_x - $x) + abs($centre_y - $y) > $reach } {
      puts [format "%s moved from (%.1f, %.1f) to (%.1f, %.1f) um, the centre of its %d sinks" \
        [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] [llength $sinks]]
      $inst setLocation $centre_x $centre_y
      set x $centre_x
      set y $centre_y
      incr moved
    }

    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      if { abs($sink_x - $x) + abs($sink_y - $y) > $reach } {
        lappend far $iterm
        incr sum_x $sink_x
        incr sum_y $sink_y
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    set number 0
    while { [$block findInst clkbuf_far_$number] != "NULL" || [$block findNet clknet_far_$number] != "NULL" } {
      incr number
    }
    set name clkbuf_far_$number
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set copy_net [odb::dbNet_create $block clknet_far_$number]
    $copy_net setSigType CLOCK
    $copy setLocation [expr { $sum_x / [llength $far] }] [expr { $sum_y / [llength $far] }]
    $copy setPlacementStatus PLACED
    $copy setSourceType TIMING
    [$copy findITerm A] connect $in_net
    [$copy findITerm Y] connect $copy_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    puts [format "%s: %d of its sinks beyond %.0f um moved to %s" \
      [$inst getName] [llength $far] $reach_um $name]
    incr copies
  }
  return [list $moved $copies]
}
