# Port registers onto leaf nets near the clock's mean arrival
#
# The port budgets count from the mean clock arrival at the registers, and
# the specification holds every register on a port path within 5% of the
# period of that mean at each corner (46.9 ps for clk). The tree builder
# balances all sinks alike and left 391 of 521 port registers outside that
# window (signoff-cluster-2). Here each port register outside a narrower
# window moves to a nearby leaf net of the same clock gate or root whose
# sinks sit closest to the mean at FF and at SS. Needs sram_clocks.tcl,
# propagated clocks and parasitics.

# The net above a leaf net's buffers: a clock gate's output or the root
proc pc_domain { net } {
  set driver [sc_driver $net]
  while { $driver != {} && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [sc_driver $net]
  }
  return [$net getName]
}

# The clock port's net above a leaf net, through buffers and clock gates
proc pc_root { net } {
  set driver [sc_driver $net]
  while { $driver != {} } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^BUF} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
    set driver [sc_driver $net]
  }
  return [$net getName]
}

# Registers that a port reaches, or that reach a port, through at most
# depth gates
proc pc_port_registers { clock_ports depth } {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$bterm getName] in $clock_ports } {
      continue
    }
    if { [$bterm getIoType] == "INPUT" } {
      set flops [tc_fanout_flops $net $depth]
    } else {
      set flops [sc_fanin_flops $net $depth]
    }
    foreach flop $flops {
      dict set registers [$flop getName] $flop
    }
  }
  return [dict values $registers]
}

# window: how far (ps) from the mean a port register may stay, at each corner.
# reach: furthest leaf net driver, in um. most: sinks added to one leaf net.
# Each register's clock arrival at the fast and the slow corner, and each
# clock's mean over its registers, as the port skew check of signoff takes
# them: the clock_arrival helper of the SDC, which takes the middle of the
# early and late arrival at each corner and leaves macros out.
proc pc_measured_arrivals { clock_ports } {
  set arrivals [dict create]
  set means [dict create]
  foreach clock $clock_ports {
    lassign [::clock_arrival::measure $clock] name pins corner_means
    foreach corner {fast slow} {
      if { ![dict exists $corner_means $corner] } {
        error "port_clocks: no $corner arrival for $clock"
      }
    }
    dict for { pin corners } $pins {
      dict set arrivals [sta::get_full_name [$pin instance]] \
        [list [sta::time_sta_ui [dict get $corners fast]] [sta::time_sta_ui [dict get $corners slow]]]
    }
    dict set means $clock [list [sta::time_sta_ui [dict get $corner_means fast]] \
      [sta::time_sta_ui [dict get $corner_means slow]]]
  }
  return [list $arrivals $means]
}

# With measured 1, arrivals and means are pc_measured_arrivals', and the
# clock ports' nets must carry the clocks' names.
proc align_port_registers { clock_ports window reach most { measured 0 } } {
  set block [ord::get_db_block]
  set reach_dbu [ord::microns_to_dbu $reach]
  set registers [pc_port_registers $clock_ports 6]
  if { $measured } {
    lassign [pc_measured_arrivals $clock_ports] measured_arrivals measured_means
  }

  # every register's arrival, each leaf net's sinks, and the mean arrival
  # under each clock root
  set sums [dict create]
  set leaves [dict create]
  set roots [dict create]
  foreach inst [$block getInsts] {
    if { ![sc_is_flop $inst] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" } {
      continue
    }
    if { $measured } {
      set sta_name [string map {\\ {}} [$inst getName]]
      if { ![dict exists $measured_arrivals $sta_name] } {
        continue
      }
      lassign [dict get $measured_arrivals $sta_name] early late
    } else {
      lassign [sc_arrivals [$inst getName]/CLK] early late
    }
    if { ![dict exists $roots [$net getName]] } {
      dict set roots [$net getName] [pc_root $net]
    }
    set root [dict get $roots [$net getName]]
    dict lappend leaves [$net getName] [list $early $late]
    if { ![dict exists $sums $root] } {
      dict set sums $root {0.0 0.0 0}
    }
    lassign [dict get $sums $root] e l n
    dict set sums $root [list [expr { $e + $early }] [expr { $l + $late }] [expr { $n + 1 }]]
  }
  set means [dict create]
  dict for { root sum } $sums {
    lassign $sum e l n
    dict set means $root [list [expr { $e / $n }] [expr { $l / $n }]]
    if { $measured } {
      if { ![dict exists $measured_means $root] } {
        error "port_clocks: the clock tree's root net $root carries no clock of that name"
      }
      dict set means $root [dict get $measured_means $root]
    }
    lassign [dict get $means $root] e l
    puts [format "Mean clock arrival under %s: %.1f/%.1f ps at FF/SS, %d registers" $root $e $l $n]
  }

  # leaf nets with their sinks' mean arrival, domain and driver place
  set candidates {}
  dict for { name arrivals } $leaves {
    set net [$block findNet $name]
    set driver [sc_driver $net]
    if { $driver == {} } {
      continue
    }
    set e 0.0
    set l 0.0
    foreach pair $arrivals {
      set e [expr { $e + [lindex $pair 0] }]
      set l [expr { $l + [lindex $pair 1] }]
    }
    set n [llength $arrivals]
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $name [expr { $e / $n }] [expr { $l / $n }] $x $y [pc_domain $net]]
  }

  set moved 0
  set outside 0
  set added [dict create]
  foreach flop $registers {
    set clk_pin [$flop findITerm CLK]
    set net [$clk_pin getNet]
    if { $net == "NULL" } {
      continue
    }
    if { $measured } {
      set sta_name [string map {\\ {}} [$flop getName]]
      if { ![dict exists $measured_arrivals $sta_name] } {
        continue
      }
      lassign [dict get $measured_arrivals $sta_name] early late
    } else {
      lassign [sc_arrivals [$flop getName]/CLK] early late
    }
    lassign [dict get $means [dict get $roots [$net getName]]] mean_early mean_late
    set off [expr { max(abs($early - $mean_early), abs($late - $mean_late)) }]
    if { $off <= $window } {
      continue
    }
    incr outside
    set domain [pc_domain $net]
    lassign [$flop getLocation] fx fy
    set best {}
    set best_off $off
    foreach candidate $candidates {
      lassign $candidate name e l x y candidate_domain
      if { $candidate_domain != $domain || $name == [$net getName] } {
        continue
      }
      if { [dict exists $added $name] && [dict get $added $name] >= $most } {
        continue
      }
      if { abs($x - $fx) + abs($y - $fy) > $reach_dbu } {
        continue
      }
      set candidate_off [expr { max(abs($e - $mean_early), abs($l - $mean_late)) }]
      if { $candidate_off < $best_off } {
        set best_off $candidate_off
        set best $name
      }
    }
    if { $best == {} } {
      continue
    }
    $clk_pin disconnect
    $clk_pin connect [$block findNet $best]
    dict incr added $best
    incr moved
  }
  puts [format "Port registers: %d, %d outside %.1f ps of their clock's mean, %d moved" \
    [llength $registers] $outside $window $moved]
  return $moved
}

# Early launch of a wide register
# core_reset drives the gather registers at both ends of the strip through
# about 600 ps of repeaters, and the tree put it on a late leaf,
# 235 ps after a gather register at SS (cluster-cts-17). Its clock pin moves up
# the tree, net by net, until it arrives no later than the mean of the
# registers under the same root. Its near loads are then repaired for hold.
proc launch_at_mean { inst_name } {
  set block [ord::get_db_block]
  set flop [$block findInst $inst_name]
  if { $flop == "NULL" } {
    error "launch_at_mean: no register $inst_name"
  }
  set clk_pin [$flop findITerm CLK]
  set root [pc_root [$clk_pin getNet]]
  set sum 0.0
  set count 0
  set roots [dict create]
  foreach inst [$block getInsts] {
    if { ![sc_is_flop $inst] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" } {
      continue
    }
    if { ![dict exists $roots [$net getName]] } {
      dict set roots [$net getName] [pc_root $net]
    }
    if { [dict get $roots [$net getName]] != $root } {
      continue
    }
    set sum [expr { $sum + [lindex [sc_arrivals [$inst getName]/CLK] 1] }]
    incr count
  }
  set mean [expr { $sum / $count }]
  set late [lindex [sc_arrivals $inst_name/CLK] 1]
  set start $late
  set net [$clk_pin getNet]
  while { $late > $mean } {
    set driver [sc_driver $net]
    if { $driver == {} || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set buffer [$driver getInst]
    set net [[$buffer findITerm A] getNet]
    set late [lindex [sc_arrivals [$buffer getName]/A] 1]
  }
  if { $net != [$clk_pin getNet] } {
    $clk_pin disconnect
    $clk_pin connect $net
  }
  puts [format "%s: clock %.1f ps at SS, mean %.1f ps over %d registers, now on %s at %.1f ps" \
    $inst_name $start $mean $count [$net getName] $late]
  return [$net getName]
}
