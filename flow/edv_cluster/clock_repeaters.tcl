# Repeaters on clock nets whose far loads see a slow edge

# The resizer's slew repair leaves clock nets alone, and the tree step sizes
# its nets on an M7 estimate. On cluster-grt-7's global route the level-4
# net clknet_4_1_0_clk_regs spans 118 um with 14 leaf buffers and 33 fF of
# wire, and its far leaves read 450 ps of input slew at SS.

proc cr_is_clock_net { net } {
  if { [$net isSpecial] } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "CLK" || [string match clkbuf_* [$inst getName]] } {
      return 1
    }
  }
  return 0
}

proc cr_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc cr_pin_slew { iterm } {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if { $pin == "" } {
    error "clock_repeaters: no timing pin for [[$iterm getInst] getName]"
  }
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}

proc cr_centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Each clock net driven by a buffer whose worst load slew exceeds limit_ps
# gets one repeater, a copy of its driver: the loads farther from the driver
# than half the farthest one move to it, and it sits halfway between the
# driver and their centroid. A net whose loads all lie that far is left
# alone, and so is a net with one load unless single_loads is 1; its repeater
# then takes the load. Returns the nets repeated.
proc repeat_slow_clock_nets { limit_ps { single_loads 0 } } {
  set block [ord::get_db_block]
  set slow {}
  foreach net [$block getNets] {
    if { ![cr_is_clock_net $net] } {
      continue
    }
    set driver [cr_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    set master [[$driver getInst] getMaster]
    if { ![string match BUF* [$master getName]] } {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        set worst [expr { max($worst, [cr_pin_slew $iterm]) }]
      }
    }
    if { $worst > $limit_ps } {
      lappend slow [list $net $driver $worst]
    }
  }

  set repeated 0
  foreach entry $slow {
    lassign $entry net driver worst
    lassign [cr_centre $driver] driver_x driver_y
    set loads {}
    set reach 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lassign [cr_centre $iterm] x y
      set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
      lappend loads [list $iterm $distance $x $y]
      set reach [expr { max($reach, $distance) }]
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load iterm distance x y
      if { $distance > $reach / 2 } {
        lappend far $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
    if { [llength $far] == 0 || ([llength $far] == [llength $loads] && !($single_loads && [llength $loads] == 1)) } {
      continue
    }
    set far_x [expr { $sum_x / [llength $far] }]
    set far_y [expr { $sum_y / [llength $far] }]
    set number 0
    while { [$block findInst clkbuf_repeat_$number] != "NULL" \
      || [$block findNet clknet_repeat_$number] != "NULL" } {
      incr number
    }
    set repeater [odb::dbInst_create $block [[$driver getInst] getMaster] clkbuf_repeat_$number]
    set repeater_net [odb::dbNet_create $block clknet_repeat_$number]
    $repeater_net setSigType CLOCK
    $repeater setLocation [expr { ($driver_x + $far_x) / 2 }] [expr { ($driver_y + $far_y) / 2 }]
    $repeater setPlacementStatus PLACED
    $repeater setSourceType TIMING
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeater_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $repeater_net
    }
    puts [format "clock repeater clkbuf_repeat_%d on %s (%.1f ps): %d of %d loads beyond %.1f um" \
      $number [$net getName] $worst [llength $far] [llength $loads] \
      [expr { [ord::dbu_to_microns $reach] / 2.0 }]]
    incr repeated
  }
  return $repeated
}
