# Flow checks for both levels, each failing its step

# Every supply pin of every instance sits on a net of its own kind.
proc check_supply_pins { } {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if { $kind != "POWER" && $kind != "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $kind } {
        lappend loose [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if { [llength $loose] > 0 } {
    error "[llength $loose] supply pins are not connected, first [lrange $loose 0 9]"
  }
  puts "Supply pins: all connected"
}

# Every instance is placed inside the die, macros overlap nothing, and the
# detailed placer's own check is clean.
proc check_legal_placement { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set unplaced {}
  set outside {}
  set macros {}
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      lappend unplaced [$inst getName]
      continue
    }
    set box [$inst getBBox]
    if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
      lappend outside [$inst getName]
    }
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  if { [llength $unplaced] > 0 } {
    error "[llength $unplaced] instances are not placed, first [lrange $unplaced 0 9]"
  }
  if { [llength $outside] > 0 } {
    error "[llength $outside] instances lie outside the die, first [lrange $outside 0 9]"
  }

  foreach first $macros {
    foreach second $macros {
      if { $first == $second } {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        error "macros [$first getName] and [$second getName] overlap"
      }
    }
  }

  # check_placement stops with an error on any violation
  check_placement -verbose
  puts "Placement: [llength [$block getInsts]] instances placed and legal"
}

# No timing endpoint is left without a constraint in the loaded mode.
proc check_endpoints { mode } {
  # check_setup returns 1 when it has nothing to report
  if { ![check_setup -verbose -unconstrained_endpoints] } {
    error "unconstrained endpoints in mode $mode"
  }
  puts "Endpoints: all constrained in mode $mode"
}

# Constraint check in a fresh session for each mode, so every SDC is read on
# its own
proc check_constraints_by_mode { script modes } {
  set check_db $::env(OBJECTS_DIR)/constraint_check.odb
  write_db $check_db
  foreach mode $modes {
    set ::env(EDV_CHECK_DB) $check_db
    set ::env(EDV_CHECK_MODE) $mode
    exec $::env(OPENROAD_EXE) -exit -no_init -threads 1 $script >@ stdout 2>@ stderr
  }
  file delete $check_db
}

# Every object query is made strict, so a pattern or a driving cell that
# matches nothing stops the read. Run this in a session of its own, because
# the queries stay strict afterwards.
proc read_sdc_strict { sdc } {
  foreach query { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
    rename ::$query ::loose_$query
    proc ::$query { args } [string map [list QUERY $query] {
      set patterns [lindex $args end]
      set options [lrange $args 0 end-1]
      if { [string match -* $patterns] || [lsearch -exact $options -of_objects] >= 0 } {
        set patterns [list {}]
      }
      foreach pattern $patterns {
        if { $pattern == {} } {
          set found [::loose_QUERY {*}$args]
        } else {
          set found [::loose_QUERY {*}$options $pattern]
        }
        if { [llength $found] == 0 } {
          error "QUERY [string trim "$options $pattern"] matches nothing"
        }
      }
      return [::loose_QUERY {*}$args]
    }]
  }

  rename ::set_driving_cell ::loose_set_driving_cell
  proc ::set_driving_cell { args } {
    set index [lsearch -exact $args -lib_cell]
    if { $index >= 0 } {
      set cell [lindex $args [expr { $index + 1 }]]
      if { [llength [::loose_get_lib_cells -quiet */$cell]] == 0 } {
        error "set_driving_cell: no library cell $cell"
      }
    }
    return [::loose_set_driving_cell {*}$args]
  }

  source $sdc
}

# Share of a layer's tracks that supply straps take, in percent. A track is
# lost where a minimum wire on it would come closer to a strap than the
# spacing that the strap's width asks for.
proc strap_track_share { layer_name } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr { [$layer getDirection] == "HORIZONTAL" }]
  set grid [$block findTrackGrid $layer]
  set tracks [expr { $horizontal ? [$grid getGridY] : [$grid getGridX] }]
  set half_wire [expr { [$layer getWidth] / 2 }]
  set spans {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] != $layer } {
          continue
        }
        if { $horizontal } {
          set spacing [$layer getSpacing [$box getDY] [$box getDX]]
          lappend spans [list [expr { [$box yMin] - $spacing - $half_wire }] \
            [expr { [$box yMax] + $spacing + $half_wire }]]
        } else {
          set spacing [$layer getSpacing [$box getDX] [$box getDY]]
          lappend spans [list [expr { [$box xMin] - $spacing - $half_wire }] \
            [expr { [$box xMax] + $spacing + $half_wire }]]
        }
      }
    }
  }
  set lost 0
  foreach track $tracks {
    foreach span $spans {
      if { $track > [lindex $span 0] && $track < [lindex $span 1] } {
        incr lost
        break
      }
    }
  }
  set share [expr { 100.0 * $lost / [llength $tracks] }]
  puts [format "%s straps take %d of %d tracks (%.1f%%)" $layer_name $lost [llength $tracks] $share]
  return $share
}
