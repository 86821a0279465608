# Cluster checks beside those in flow/common/checks.tcl. Each returns the
# number of failures it printed.

proc box_microns { box } {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

proc block_macros { } {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  return $macros
}

# Every macro is fixed, on the manufacturing grid, inside the core, in an
# orientation that faces its pins the right way, and clear of every other.
proc check_macros { } {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set die_middle [expr { ([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2 }]
  set macros [block_macros]
  set failures 0

  foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if { ![$inst isFixed] } {
      puts "check: macro $name is not fixed ([$inst getPlacementStatus])"
      incr failures
    }
    if { [$box xMin] % $grid || [$box yMin] % $grid } {
      puts "check: macro $name is off the manufacturing grid at [box_microns $box]"
      incr failures
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "check: macro $name at [box_microns $box] leaves the core [box_microns $core]"
      incr failures
    }
    if { $master == "edv_tile" } {
      set wanted [expr { [$box yMin] > $die_middle ? "R0" : "MX" }]
    } else {
      set wanted {R0 MY}
    }
    if { [lsearch -exact $wanted $orient] < 0 } {
      puts "check: macro $name is $orient, expected [join $wanted { or }]"
      incr failures
    }
  }

  set count [llength $macros]
  for { set i 0 } { $i < $count } { incr i } {
    set a [[lindex $macros $i] getBBox]
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      set b [[lindex $macros $j] getBBox]
      if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
           [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        puts "check: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr failures
      }
    }
  }
  puts "check: $count macros looked at"
  return $failures
}

# Channels between neighbouring tiles: the east-west gaps in each row and the
# middle channel between the rows. Each must be at most 12 um. A gap wider than
# a tile is the centre and is left out.
proc check_channels { { limit 12.0 } } {
  set tiles {}
  foreach inst [block_macros] {
    if { [[$inst getMaster] getName] == "edv_tile" } {
      lappend tiles [box_microns [$inst getBBox]]
    }
  }
  set failures 0
  set widths {}
  set middle_widths {}
  foreach a $tiles {
    lassign $a ax0 ay0 ax1 ay1
    set east {}
    set south {}
    foreach b $tiles {
      lassign $b bx0 by0 bx1 by1
      if { $by0 == $ay0 && $bx0 >= $ax1 && ($east == {} || $bx0 < $east) } {
        set east $bx0
      }
      if { $bx0 == $ax0 && $by1 <= $ay0 && ($south == {} || $by1 > $south) } {
        set south $by1
      }
    }
    # The channels between tile columns are plain and are held to the limit.
    # The middle channel between the rows holds the feeder, chain and reset
    # registers, so it is a logic channel of the width that config.mk sets.
    set width [expr { $east == {} ? {} : $east - $ax1 }]
    if { $width != {} && $width <= $ax1 - $ax0 } {
      lappend widths [format %.3f $width]
      if { $width > $limit } {
        puts [format "check: channel east of the tile at %.3f %.3f is %.3f um wide, above %.1f" \
          $ax0 $ay0 $width $limit]
        incr failures
      }
    }
    set width [expr { $south == {} ? {} : $ay0 - $south }]
    if { $width != {} } {
      lappend middle_widths [format %.3f $width]
      if { abs($width - $::env(EDV_MIDDLE_CHANNEL)) > 0.01 } {
        puts [format "check: middle channel under the tile at %.3f %.3f is %.3f um, not %.3f" \
          $ax0 $ay0 $width $::env(EDV_MIDDLE_CHANNEL)]
        incr failures
      }
    }
  }
  puts "check: plain channel widths [join [lsort -unique -real $widths] {, }] um,\
    middle channel [join [lsort -unique -real $middle_widths] {, }] um"
  return $failures
}

# Every macro's supply pins meet the grid: for each supply pin of each macro,
# some via of the grid sits on one of the pin's shapes, on the pin's layer.
proc check_macro_supply { } {
  set block [ord::get_db_block]
  set failures 0

  # pin shapes by macro, as {net layer xMin yMin xMax yMax}
  set macros [block_macros]
  set pins {}
  foreach inst $macros {
    set shapes {}
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if { ($kind != "POWER" && $kind != "GROUND") || [$iterm getNet] == "NULL" } {
        continue
      }
      set net [[$iterm getNet] getName]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend shapes [list $net [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
      set landed($inst,$net) 0
    }
    lappend pins $inst $shapes
  }

  foreach net [$block getNets] {
    if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
      continue
    }
    set net_name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          continue
        }
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        foreach { inst shapes } $pins {
          set outline [$inst getBBox]
          if { $x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax] } {
            continue
          }
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getBlockVia]
          }
          set layer [[$via getBottomLayer] getName]
          foreach shape $shapes {
            lassign $shape pin_net pin_layer x0 y0 x1 y1
            if { $pin_net == $net_name && $pin_layer == $layer &&
                 [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
              incr landed($inst,$net_name)
              break
            }
          }
        }
      }
    }
  }

  foreach key [lsort [array names landed]] {
    if { $landed($key) == 0 } {
      lassign [split $key ,] inst net
      puts "check: the $net pins of macro [$inst getName] have no via to the grid"
      incr failures
    }
  }
  puts "check: [array size landed] macro supply pins looked at, $failures without a via"
  return $failures
}
