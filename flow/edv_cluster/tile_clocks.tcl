# Tile clock pins on a trunk of their own, ahead of the registers they talk to
#
# cts_prepare.tcl takes the tiles' clock pins off the clock before the tree is
# built. Built as a macro tree of its own, the tiles' branch left their clock
# pins 480 ps ahead of the gather registers at FF, where the tile's own tree
# takes 190 to 250 ps, so every tile-to-gather path missed hold by up to
# 190 ps (cluster-cts-5). Here each tile's clock pin is brought to the mean
# arrival of the registers that feed the tile or take its outputs, less the
# tile's own insertion, at FF and at SS: from the nearest tap of a trunk of
# its own (build_tile_trunk) or, without one, from the register tree, through
# a delay chain that tune_tile_clocks sets by measurement. Needs
# sram_clocks.tcl, propagated clocks and parasitics.

# Registers in the fan-out of a net, through at most depth gates
proc tc_fanout_flops { net depth } {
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
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [sc_is_flop $inst] } {
          lappend flops $inst
          continue
        }
        if { [[$inst getMaster] isBlock] } {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $flops
}

# Measurements use the placement estimate in the tree step and the global
# route after it, with changed nets routed first.
set ::tc_global_routing 0
proc tc_estimate { } {
  if { $::tc_global_routing } {
    tc_global_route -end_incremental -allow_congestion
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    tc_global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

# The global router itself, also where fastroute.tcl wraps it
proc tc_global_route { args } {
  if { [info commands ::edv_stock_global_route] != {} } {
    ::edv_stock_global_route {*}$args
  } else {
    ::global_route {*}$args
  }
}

# Mean of the rise values of a Liberty pin's min and max clock tree paths
proc tc_lib_insertion { lib_file pin_name } {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin_name\")" $text]
  if { $start < 0 } {
    set start [string first "pin($pin_name)" $text]
  }
  if { $start < 0 } {
    error "tile_clocks: no pin $pin_name in $lib_file"
  }
  set values {}
  foreach type { min_clock_tree_path max_clock_tree_path } {
    set at [string first "timing_type : $type" $text $start]
    if { $at < 0 } {
      error "tile_clocks: no $type on $pin_name in $lib_file"
    }
    if { ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value] } {
      error "tile_clocks: unreadable $type on $pin_name in $lib_file"
    }
    lappend values $value
  }
  return [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 }]
}

# entries: "instance root_net" lines written by cts_prepare.tcl.
# insertion_early, insertion_late: the tile's own clock insertion at FF and
# SS, in ps. lead: the delay of the tile's own clock buffer, in ps.
# reach: furthest tree net driver from the tile's buffer, in um.
# A trunk of its own for the tiles: repeaters along the middle channel from
# the clock pin's net, one at each tile column. The register tree reaches the
# east end about 200 ps after the pin at FF, later than the east tiles want
# their clock (cluster-cts-6), so the tiles take theirs from this trunk.
# Returns a list of "net x y" for the repeaters' outputs.
proc build_tile_trunk { root_name cell y xs } {
  set block [ord::get_db_block]
  set net [$block findNet $root_name]
  if { $net == "NULL" } {
    error "tile_clocks: no net $root_name"
  }
  set y_dbu [ord::microns_to_dbu $y]
  set taps {}
  set k 0
  foreach x $xs {
    incr k
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $cell] tile_trunk_$k]
    set out_net [odb::dbNet_create $block tile_trunk_${k}_clk]
    $out_net setSigType CLOCK
    set x_dbu [ord::microns_to_dbu $x]
    $repeater setLocation $x_dbu $y_dbu
    $repeater setPlacementStatus PLACED
    $repeater setSourceType TIMING
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $out_net
    lappend taps [list $out_net $x_dbu $y_dbu]
    set net $out_net
  }
  return $taps
}

set ::tile_clock_branches [dict create]
proc attach_tile_clocks { entries clock_pin buffer_cell insertion_early insertion_late lead reach {taps {}} } {
  set block [ord::get_db_block]
  set reach_dbu [ord::microns_to_dbu $reach]
  set candidates [dict create]
  set count 0

  foreach entry $entries {
    lassign [split $entry " "] inst_name root_name
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      error "tile_clocks: no instance $inst_name"
    }
    if { ![dict exists $candidates $root_name] } {
      if { $taps != {} } {
        # the trunk's taps, with their arrivals
        set list {}
        foreach tap $taps {
          lassign $tap tap_net x y
          set driver [sc_driver $tap_net]
          lappend list [list $tap_net {*}[sc_arrivals [[$driver getInst] getName]/Y] $x $y]
        }
        dict set candidates $root_name $list
      } else {
        dict set candidates $root_name [sc_register_tree_nets $root_name]
      }
    }

    # the registers that feed the tile and those that take its outputs
    set partners [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [[$iterm getMTerm] getName] == $clock_pin } {
        continue
      }
      if { [$iterm isInputSignal] } {
        set flops [sc_fanin_flops $net 6]
      } elseif { [$iterm isOutputSignal] } {
        set flops [tc_fanout_flops $net 6]
      } else {
        continue
      }
      foreach flop $flops {
        dict set partners [$flop getName] $flop
      }
    }
    set sum_early 0.0
    set sum_late 0.0
    set partner_count 0
    foreach flop [dict values $partners] {
      if { [[$flop findITerm CLK] getNet] == "NULL" } {
        continue
      }
      lassign [sc_arrivals [$flop getName]/CLK] early late
      set sum_early [expr { $sum_early + $early }]
      set sum_late [expr { $sum_late + $late }]
      incr partner_count
    }
    if { $partner_count == 0 } {
      error "tile_clocks: no register talks to $inst_name"
    }
    set mean_early [expr { $sum_early / $partner_count }]
    set mean_late [expr { $sum_late / $partner_count }]
    set want_early [expr { $mean_early - $insertion_early - $lead }]
    set want_late [expr { $mean_late - $insertion_late - $lead }]

    # the buffer stands outside the macro edge nearest to the pin
    set pin [$inst findITerm $clock_pin]
    set pin_box [$pin getBBox]
    set macro_box [$inst getBBox]
    set px [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set py [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set gap [ord::microns_to_dbu 2.0]
    set sides [list \
      [list [expr { $py - [$macro_box yMin] }] $px [expr { [$macro_box yMin] - $gap }]] \
      [list [expr { [$macro_box yMax] - $py }] $px [expr { [$macro_box yMax] + $gap }]] \
      [list [expr { $px - [$macro_box xMin] }] [expr { [$macro_box xMin] - $gap }] $py] \
      [list [expr { [$macro_box xMax] - $px }] [expr { [$macro_box xMax] + $gap }] $py]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] - bx by

    set best {}
    set best_cost 1e30
    foreach candidate [dict get $candidates $root_name] {
      lassign $candidate tree_net early late x y
      set distance [expr { abs($x - $bx) + abs($y - $by) }]
      if { $distance > $reach_dbu } {
        continue
      }
      # A micron of wire to the tile's buffer reads as a picosecond. A net
      # that is early gets a delay chain (tune_tile_clocks), one that is late
      # can't be mended, so lateness weighs ten times as much.
      set late_by [expr { max(0.0, $early - $want_early) + max(0.0, $late - $want_late) }]
      set early_by [expr { max(0.0, $want_early - $early) + max(0.0, $want_late - $late) }]
      set cost [expr { 10.0 * $late_by + $early_by + [ord::dbu_to_microns $distance] }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best $candidate
      }
    }
    if { $best == {} } {
      error "tile_clocks: no register-tree net within $reach um of $inst_name"
    }
    lassign $best net early late

    incr count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] \
      tile_clkbuf_$count]
    set buffer_net [odb::dbNet_create $block tile_clk_$count]
    $buffer_net setSigType CLOCK
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $pin connect $buffer_net
    dict set ::tile_clock_branches $count [list $inst_name [$net getName] $buffer {} \
      $insertion_early $insertion_late $bx $by [dict keys $partners]]
    puts [format "tile %s on %s (%.1f/%.1f ps at FF/SS, wanted %.1f/%.1f) for %d registers at %.1f/%.1f ps, buffer at (%.2f, %.2f)" \
      $inst_name [$net getName] $early $late $want_early $want_late $partner_count \
      $mean_early $mean_late [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]]
  }
  return $count
}

# A branch's delay chain: length buffers between its tree net and its own
# buffer, placed beside that buffer
proc tc_set_chain { branch length delay_cell } {
  set block [ord::get_db_block]
  lassign [dict get $::tile_clock_branches $branch] inst_name net_name buffer chain \
    insertion_early insertion_late bx by partners
  foreach chain_buffer $chain {
    set out_net [[$chain_buffer findITerm Y] getNet]
    odb::dbInst_destroy $chain_buffer
    odb::dbNet_destroy $out_net
  }
  set input [$buffer findITerm A]
  $input disconnect
  set net [$block findNet $net_name]
  set chain {}
  for { set k 1 } { $k <= $length } { incr k } {
    set chain_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] \
      tile_clkdly_${branch}_$k]
    set out_net [odb::dbNet_create $block tile_clkdly_${branch}_${k}_clk]
    $out_net setSigType CLOCK
    $chain_buffer setLocation $bx $by
    $chain_buffer setPlacementStatus PLACED
    $chain_buffer setSourceType TIMING
    [$chain_buffer findITerm A] connect $net
    [$chain_buffer findITerm Y] connect $out_net
    lappend chain $chain_buffer
    set net $out_net
  }
  $input connect $net
  dict set ::tile_clock_branches $branch \
    [list $inst_name $net_name $buffer $chain $insertion_early $insertion_late $bx $by $partners]
}

# The arrival that a branch's tile pin wants at FF and SS: its partner
# registers' mean arrival less the tile's own insertion
proc tc_wanted { branch } {
  lassign [dict get $::tile_clock_branches $branch] inst_name net_name buffer chain \
    insertion_early insertion_late bx by partners
  set sum_early 0.0
  set sum_late 0.0
  foreach name $partners {
    lassign [sc_arrivals $name/CLK] early late
    set sum_early [expr { $sum_early + $early }]
    set sum_late [expr { $sum_late + $late }]
  }
  set n [llength $partners]
  return [list [expr { $sum_early / $n - $insertion_early }] [expr { $sum_late / $n - $insertion_late }]]
}

# How much later than wanted the latest tile pin is at FF, in ps
proc tc_latest_tile { clock_pin } {
  set latest -1e30
  dict for { branch record } $::tile_clock_branches {
    set inst_name [lindex $record 0]
    lassign [tc_wanted $branch] want_early want_late
    lassign [sc_arrivals $inst_name/$clock_pin] early late
    set latest [expr { max($latest, $early - $want_early) }]
  }
  return $latest
}

# A delay chain of count buffers between the root net and every load on it
# but the tile trunk, so that the register tree starts later than the
# tiles' trunk. Returns the chain's last net.
proc tc_delay_register_tree { root_name trunk_input cell count } {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  set loads {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] != $trunk_input } {
      lappend loads $iterm
    }
  }
  set net $root
  set first {}
  # names go on from an earlier call's chain
  set k0 0
  while { [$block findInst clk_regs_delay_[expr { $k0 + 1 }]] != "NULL" } {
    incr k0
  }
  for { set k [expr { $k0 + 1 }] } { $k <= $k0 + $count } { incr k } {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clk_regs_delay_$k]
    set out_net [odb::dbNet_create $block clk_regs_delay_${k}_clk]
    if { $buffer == "NULL" || $out_net == "NULL" } {
      error "tc_delay_register_tree: clk_regs_delay_$k exists already"
    }
    $out_net setSigType CLOCK
    if { $first == {} } {
      set first [lindex $loads 0]
    }
    lassign [[$first getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set net $out_net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return [llength $loads]
}

# Delay chains that bring each tile's clock pin to its wanted arrival, at
# most tolerance ps early at FF; measured after each round.
proc tune_tile_clocks { clock_pin delay_cell tolerance rounds } {
  set lengths [dict create]
  dict for { branch record } $::tile_clock_branches {
    dict set lengths $branch [llength [lindex $record 3]]
  }
  for { set round 1 } { $round <= $rounds } { incr round } {
    tc_estimate
    set changed 0
    dict for { branch record } $::tile_clock_branches {
      lassign $record inst_name net_name buffer chain
      lassign [tc_wanted $branch] want_early want_late
      lassign [sc_arrivals $inst_name/$clock_pin] early late
      set length [dict get $lengths $branch]
      set short [expr { $want_early - $early }]
      puts [format "round %d: %s at %.1f/%.1f ps at FF/SS, wanted %.1f/%.1f, %d delay buffers" \
        $round $inst_name $early $late $want_early $want_late $length]
      if { $short <= $tolerance && ($short >= -$tolerance || $length == 0) } {
        continue
      }
      # each buffer of the chain is taken as adding 10 ps at FF, and the
      # next round measures the result
      set step [expr { int(round($short / 10.0)) }]
      set new_length [expr { max(0, $length + $step) }]
      if { $new_length != $length } {
        tc_set_chain $branch $new_length $delay_cell
        dict set lengths $branch $new_length
        incr changed
      }
    }
    if { $changed == 0 } {
      break
    }
  }
  set total 0
  dict for { branch length } $lengths {
    incr total $length
  }
  return $total
}

# Worst setup slack in ps into a macro's data inputs and out of it, at the
# session's SDC and parasitics. A side with no path reads 1e30.
proc tc_macro_setup { inst_name clock_pin } {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if { [get_property $pin direction] == "input" && [get_property $pin lib_pin_name] != $clock_pin } {
      lappend inputs $pin
    }
  }
  set in_slack 1e30
  set out_slack 1e30
  foreach path [find_timing_paths -path_delay max -to $inputs -group_path_count 1] {
    set in_slack [expr { min($in_slack, [get_property $path slack]) }]
  }
  foreach path [find_timing_paths -path_delay max -from [get_cells $inst_name] -group_path_count 1] {
    set out_slack [expr { min($out_slack, [get_property $path slack]) }]
  }
  return [list $in_slack $out_slack]
}

# SRAM clock chains by setup slack, after tune_tile_clocks set them by
# arrival. An SRAM whose inputs miss setup (or come within target ps of it)
# while its outputs have room takes its clock later by chain buffers, as far
# as half the difference between the sides and no further than target needs;
# the other way round it takes it earlier, down to no chain. step is a chain
# buffer's delay at SS in ps; each round measures again. Needs the
# functional SDC with propagated clocks. Returns the buffers added, net.
# With a hold_floor, a move stops where the hold slack on the side that
# loses it would fall below hold_floor ps, at hold_step ps a buffer at FF:
# on the fitted clock-wire RC ref buffer bank 3 took 19 buffers for its
# address inputs and left its wd_in pins 263 ps short of hold, more than
# the hold repair could mend.
proc tc_balance_macro_setup { branches clock_pin delay_cell target step rounds \
  { hold_floor {} } { hold_step 10.0 } } {
  set added 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    tc_estimate
    set changed 0
    foreach branch $branches {
      lassign [dict get $::tile_clock_branches $branch] inst_name net_name buffer chain
      lassign [tc_macro_setup $inst_name $clock_pin] in_slack out_slack
      set length [llength $chain]
      set move 0.0
      if { $in_slack < $target && $out_slack > $in_slack } {
        set move [expr { min(($out_slack - $in_slack) / 2.0, $target - $in_slack) }]
      } elseif { $out_slack < $target && $in_slack > $out_slack } {
        set move [expr { -min(($in_slack - $out_slack) / 2.0, $target - $out_slack) }]
      }
      set buffers [expr { $move >= 0 ? int(ceil($move / $step)) : -int(ceil(-$move / $step)) }]
      if { $hold_floor != {} && $buffers != 0 } {
        lassign [tc_macro_hold $inst_name $clock_pin] in_hold out_hold
        set room [expr { $buffers > 0 ? $in_hold : $out_hold }]
        set most [expr { max(0, int(floor(($room - $hold_floor) / $hold_step))) }]
        if { abs($buffers) > $most } {
          puts [format "setup round %d: %s hold %.1f ps on the losing side, %d of %d buffers" \
            $round $inst_name $room $most [expr { abs($buffers) }]]
          set buffers [expr { $buffers > 0 ? $most : -$most }]
        }
      }
      set new_length [expr { max(0, $length + $buffers) }]
      puts [format "setup round %d: %s inputs %.1f ps, outputs %.1f ps, chain %d to %d" \
        $round $inst_name $in_slack $out_slack $length $new_length]
      if { $new_length != $length } {
        tc_set_chain $branch $new_length $delay_cell
        incr added [expr { $new_length - $length }]
        incr changed
      }
    }
    if { $changed == 0 } {
      break
    }
  }
  return $added
}

# Worst hold slack in ps into a tile's inputs from registers (scan and
# other ports left out) and out of its outputs, at the session's SDC and
# parasitics. A side with no path reads 1e30.
proc tc_macro_hold { inst_name clock_pin } {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if { [get_property $pin direction] == "input" && [get_property $pin lib_pin_name] != $clock_pin } {
      lappend inputs $pin
    }
  }
  set in_slack 1e30
  set out_slack 1e30
  foreach path [find_timing_paths -path_delay min -from [all_registers] -to $inputs -group_path_count 1] {
    set in_slack [expr { min($in_slack, [get_property $path slack]) }]
  }
  foreach path [find_timing_paths -path_delay min -from [get_cells $inst_name] -group_path_count 1] {
    set out_slack [expr { min($out_slack, [get_property $path slack]) }]
  }
  return [list $in_slack $out_slack]
}

# Tile clock chains by slack, after tune_tile_clocks set them by arrival.
# A tile whose outputs lack hold while its inputs have more takes its clock
# later by half the difference, and the other way round, as far as setup
# keeps target ps on the side that loses it. step is a chain buffer's delay
# at FF in ps; each round measures again. Returns the buffers added, net.
proc tc_balance_tile_hold { branches clock_pin delay_cell target step rounds } {
  set added 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    tc_estimate
    set changed 0
    foreach branch $branches {
      lassign [dict get $::tile_clock_branches $branch] inst_name net_name buffer chain
      lassign [tc_macro_hold $inst_name $clock_pin] in_hold out_hold
      lassign [tc_macro_setup $inst_name $clock_pin] in_setup out_setup
      set length [llength $chain]
      set move [expr { ($in_hold - $out_hold) / 2.0 }]
      if { $move > 0 } {
        set move [expr { max(0.0, min($move, $out_setup - $target)) }]
      } else {
        set move [expr { min(0.0, max($move, $target - $in_setup)) }]
      }
      set buffers [expr { $move >= 0 ? int(floor($move / $step)) : -int(floor(-$move / $step)) }]
      set new_length [expr { max(0, $length + $buffers) }]
      puts [format "hold round %d: %s hold in %.1f out %.1f ps, setup in %.1f out %.1f ps, chain %d to %d" \
        $round $inst_name $in_hold $out_hold $in_setup $out_setup $length $new_length]
      if { $new_length != $length } {
        tc_set_chain $branch $new_length $delay_cell
        incr added [expr { $new_length - $length }]
        incr changed
      }
    }
    if { $changed == 0 } {
      break
    }
  }
  return $added
}

# No net may share its name with an instance: a SPEF node "name:index" of
# such a net reads as a pin of the instance, and its parasitics are lost.
# The trunk and delay chains of cluster-cts-12 named a buffer and its output
# net alike, and the final report dropped 1,000 such nodes (STA-1652).
proc tc_check_net_names { } {
  set block [ord::get_db_block]
  set clashes {}
  foreach net [$block getNets] {
    if { [$block findInst [$net getName]] != "NULL" } {
      lappend clashes [$net getName]
    }
  }
  if { [llength $clashes] > 0 } {
    error "tile_clocks: [llength $clashes] nets share an instance's name, first [lindex $clashes 0]"
  }
  puts "Net names: none shares an instance's name"
}

# Branches of a saved database, found by the names that the tree step
# gives its buffers (tile_clkbuf_N, sram_clkbuf_N, tile_clkdly_*)
proc tc_branches_from_db { insertion_early insertion_late sram_lead } {
  set block [ord::get_db_block]
  set ::tile_clock_branches [dict create]
  foreach buffer [$block getInsts] {
    if { ![regexp {^(tile|sram)_clkbuf_([0-9]+)$} [$buffer getName] -> kind number] } {
      continue
    }
    set branch [expr { $kind == "tile" ? $number : "s$number" }]
    set macro {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
        set macro [$iterm getInst]
      }
    }
    if { $macro == {} } {
      error "tile_clocks: [$buffer getName] drives no macro"
    }
    # back along the chain to the tree net
    set chain {}
    set net [[$buffer findITerm A] getNet]
    while { 1 } {
      set driver [sc_driver $net]
      if { $driver == {} } {
        error "tile_clocks: net [$net getName] ahead of [$buffer getName] has no driver"
      }
      set driver_inst [$driver getInst]
      if { ![string match "tile_clkdly_${branch}_*" [$driver_inst getName]] } {
        break
      }
      set chain [linsert $chain 0 $driver_inst]
      set net [[$driver_inst findITerm A] getNet]
    }
    set partners [dict create]
    foreach iterm [$macro getITerms] {
      set pin_net [$iterm getNet]
      if { $pin_net == "NULL" || [[$iterm getMTerm] getName] == "clk" } {
        continue
      }
      if { [$iterm isInputSignal] } {
        set flops [sc_fanin_flops $pin_net 6]
      } elseif { [$iterm isOutputSignal] && $kind == "tile" } {
        set flops [tc_fanout_flops $pin_net 6]
      } else {
        continue
      }
      foreach flop $flops {
        if { [[$flop findITerm CLK] getNet] != "NULL" } {
          dict set partners [$flop getName] 1
        }
      }
    }
    if { $kind == "tile" } {
      set early $insertion_early
      set late $insertion_late
    } else {
      set early $sram_lead
      set late $sram_lead
    }
    lassign [$buffer getLocation] bx by
    dict set ::tile_clock_branches $branch [list [$macro getName] [$net getName] $buffer $chain \
      $early $late $bx $by [dict keys $partners]]
  }
  return [dict size $::tile_clock_branches]
}

# Each branch's macro clock pin against its wanted arrival, one line each
proc tc_report_branches { tag clock_pin } {
  dict for { branch record } $::tile_clock_branches {
    lassign $record inst_name net_name buffer chain
    lassign [tc_wanted $branch] want_early want_late
    lassign [sc_arrivals $inst_name/$clock_pin] early late
    puts [format "%s %-4s %-28s chain %2d  FF %7.1f wanted %7.1f (%+6.1f)  SS %7.1f wanted %7.1f (%+6.1f)" \
      $tag $branch $inst_name [llength $chain] $early $want_early [expr { $early - $want_early }] \
      $late $want_late [expr { $late - $want_late }]]
  }
}
