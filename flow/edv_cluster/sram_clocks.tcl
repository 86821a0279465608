# SRAM clock pins onto the register tree, at the registers that write them
#
# cts_prepare.tcl takes the SRAMs' clock pins off the clock before the tree
# is built. Here each SRAM's clock joins the net that clocks most of the
# registers driving its inputs: for a register behind a clock gate, the
# gate's own clock input net, and for an ungated register its leaf net. The
# SRAM then sees its clock with the registers that write it. On the nearest
# ungated leaf instead, the SRAMs were 280 ps late against their writers at
# FF and hold repair stalled (runs/cluster-cts-1.rst). Each SRAM gets a
# buffer of its own beside the pin, since the clock pin sits at the far edge
# of the macro.

proc sc_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

# The clock gate that drives a leaf net through buffers, if any
proc sc_gate_above { net } {
  set driver [sc_driver $net]
  while { $driver != {} } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return $inst
    }
    if { ![regexp {^BUF} $master] } {
      return {}
    }
    set driver [sc_driver [[$inst findITerm A] getNet]]
  }
  return {}
}

# Registers in the fan-in of a net, through at most depth gates
proc sc_fanin_flops { net depth } {
  set flops {}
  set visited [dict create]
  set front [list $net]
  for { set level 0 } { $level < $depth && [llength $front] > 0 } { incr level } {
    set next {}
    foreach net $front {
      if { [dict exists $visited [$net getName]] } {
        continue
      }
      dict set visited [$net getName] 1
      set driver [sc_driver $net]
      if { $driver == {} } {
        continue
      }
      set inst [$driver getInst]
      if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
        lappend flops $inst
        continue
      }
      # a macro's outputs come from its own registers
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend next [$input getNet]
        }
      }
    }
    set front $next
  }
  return $flops
}

set ::sram_clock_buffers 0
set ::sram_clock_branches [dict create]

proc sc_is_flop { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc sc_arrivals { pin_name } {
  set pin [get_pins $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early == "" || $late == "" } {
    error "sram_clocks: no arrival at $pin_name"
  }
  return [list $early $late]
}

# Nets of the ungated register tree under a root net, each with the early
# (FF) and late (SS) arrival at its driver's output and the driver's place
proc sc_register_tree_nets { root_name } {
  set block [ord::get_db_block]
  set nets [dict create]
  set seen [dict create]
  foreach inst [$block getInsts] {
    if { ![sc_is_flop $inst] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set chain [list $net]
    set driver [sc_driver $net]
    while { $driver != {} && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      set net [[[$driver getInst] findITerm A] getNet]
      lappend chain $net
      set driver [sc_driver $net]
    }
    if { $driver != {} || [$net getName] != $root_name } {
      continue
    }
    foreach tree_net [lrange $chain 0 end-1] {
      dict set nets [$tree_net getName] $tree_net
    }
  }
  set list {}
  foreach tree_net [dict values $nets] {
    set buffer [[sc_driver $tree_net] getInst]
    lassign [$buffer getLocation] x y
    lappend list [list $tree_net {*}[sc_arrivals [$buffer getName]/Y] $x $y]
  }
  return $list
}

# entries: list of "instance root_net" lines written by cts_prepare.tcl.
# lead: how far (ps) the net should be ahead of the SRAM's earliest writer:
# the SRAM's own buffer, its hold time and the clock derates of the SDC
# between the two branches.
# reach: furthest leaf driver from the SRAM's buffer, in um.
# Needs propagated clocks and parasitics.
proc attach_sram_clocks { entries buffer_cell lead reach } {
  set block [ord::get_db_block]
  set reach_dbu [ord::microns_to_dbu $reach]

  set candidates [dict create]
  foreach entry $entries {
    lassign [split $entry " "] inst_name root_name
    if { ![dict exists $candidates $root_name] } {
      dict set candidates $root_name [sc_register_tree_nets $root_name]
    }
  }

  foreach entry $entries {
    # split, not list parsing, keeps the backslashes of escaped names
    lassign [split $entry " "] inst_name root_name
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      error "sram_clocks: no instance $inst_name"
    }
    # writers: registers in the fan-in of the SRAM's inputs
    set writers [dict create]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "clk" } {
        continue
      }
      if { [$iterm getNet] == "NULL" } {
        continue
      }
      foreach start_inst [sc_fanin_flops [$iterm getNet] 6] {
        dict set writers [$start_inst getName] $start_inst
      }
    }
    set first_early 1e30
    set first_late 1e30
    set count 0
    set gate_votes [dict create]
    foreach writer [dict values $writers] {
      set leaf [[$writer findITerm CLK] getNet]
      if { $leaf == "NULL" } {
        continue
      }
      lassign [sc_arrivals [$writer getName]/CLK] early late
      set first_early [expr { min($first_early, $early) }]
      set first_late [expr { min($first_late, $late) }]
      incr count
      set gate [sc_gate_above $leaf]
      if { $gate != {} } {
        dict incr gate_votes [[[$gate findITerm CLK] getNet] getName]
      }
    }
    if { $count == 0 } {
      error "sram_clocks: no register writes $inst_name"
    }
    set want_early [expr { $first_early - $lead }]
    set want_late [expr { $first_late - $lead }]

    # The clock input of the gate behind most writers, when it is no more
    # than lead + 50 ps ahead of them: the SRAM then shares the gate's branch,
    # and its hold time is met without buffers on the data.
    set gate_net {}
    set gate_count 0
    dict for { name votes } $gate_votes {
      if { $votes > $gate_count } {
        set gate_net $name
        set gate_count $votes
      }
    }
    set chosen {}
    if { $gate_net != {} && 2 * $gate_count > $count } {
      set net [$block findNet $gate_net]
      set buffer [[sc_driver $net] getInst]
      lassign [sc_arrivals [$buffer getName]/Y] early late
      if { $early >= $first_early - $lead - 50.0 } {
        set chosen [list $net $early $late]
      }
    }

    set clk_pin [$inst findITerm clk]
    set pin_box [$clk_pin getBBox]
    set macro_box [$inst getBBox]
    # the buffer stands beside the macro edge that holds the pin
    if { [$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] } {
      set bx [expr { [$macro_box xMin] - [ord::microns_to_dbu 2.0] }]
    } else {
      set bx [expr { [$macro_box xMax] + [ord::microns_to_dbu 2.0] }]
    }
    set by [$pin_box yMin]

    if { $chosen == {} } {
      set best {}
      set best_cost 1e30
      foreach candidate [dict get $candidates $root_name] {
        lassign $candidate tree_net early late x y
        set distance [expr { abs($x - $bx) + abs($y - $by) }]
        if { $distance > $reach_dbu } {
          continue
        }
        # a micron of wire to the SRAM's buffer reads as a picosecond
        set cost [expr { abs($early - $want_early) + abs($late - $want_late) \
          + [ord::dbu_to_microns $distance] }]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best $candidate
        }
      }
      if { $best == {} } {
        error "sram_clocks: no register-tree net within $reach um of $inst_name"
      }
      set chosen $best
    }
    lassign $chosen net early late

    incr ::sram_clock_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] \
      sram_clkbuf_$::sram_clock_buffers]
    set buffer_net [odb::dbNet_create $block sram_clk_$::sram_clock_buffers]
    $buffer_net setSigType CLOCK
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $clk_pin connect $buffer_net
    # kept for a delay chain to the writers' mean arrival (tile_clocks.tcl)
    dict set ::sram_clock_branches s$::sram_clock_buffers [list $inst_name [$net getName] \
      $buffer {} $lead $lead $bx $by [dict keys $writers]]
    puts [format "SRAM %s on %s (%.1f/%.1f ps at FF/SS) for %d writers from %.1f/%.1f ps, buffer at (%.2f, %.2f)" \
      $inst_name [$net getName] $early $late $count [expr { $want_early + $lead }] \
      [expr { $want_late + $lead }] [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]]
  }
}
