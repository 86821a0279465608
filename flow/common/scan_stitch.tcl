# Scan chain stitching by location on the odb netlist, shared by both levels

# Scan flops are the SDFH and SDFL cells that scan_flops.tcl swapped in.
proc scan_flop_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The clock port behind a flop's clock pin, traced back through clock gates,
# buffers and inverters.
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net == "NULL" } {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} } {
      return {}
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Splits flops into count chains of nearly equal length by recursive
# bisection across the longer side, so that every chain covers a compact
# region. Chains are returned west to east by their regions' centres, each
# ordered by location in rows that alternate direction.
proc chains_by_location { flops count } {
  set located {}
  foreach inst $flops {
    lappend located [list $inst {*}[inst_centre $inst]]
  }
  set regions [bisect_flops $located $count]
  set keyed {}
  foreach region $regions {
    set xs [lmap entry $region { lindex $entry 1 }]
    lappend keyed [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] $region]
  }
  set chains {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend chains [serpentine [lindex $entry 1]]
  }
  return $chains
}

proc bisect_flops { located count } {
  if { $count == 1 } {
    return [list $located]
  }
  set xs [lmap entry $located { lindex $entry 1 }]
  set ys [lmap entry $located { lindex $entry 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $located]
  set first_count [expr { $count / 2 }]
  set split [expr { [llength $sorted] * $first_count / $count }]
  return [concat \
    [bisect_flops [lrange $sorted 0 [expr { $split - 1 }]] $first_count] \
    [bisect_flops [lrange $sorted $split end] [expr { $count - $first_count }]]]
}

# Rows about 5 um tall, west to east and east to west in turn.
proc serpentine { region } {
  set row_height [expr { int(5.0 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  set rows [dict create]
  foreach entry $region {
    dict lappend rows [expr { [lindex $entry 2] / $row_height }] $entry
  }
  set order {}
  set east 1
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 1 [dict get $rows $row]]
    if { !$east } {
      set members [lreverse $members]
    }
    lappend order {*}[lmap entry $members { lindex $entry 0 }]
    set east [expr { !$east }]
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, so such a flop is
# moved from the end to the front.
proc move_from_end { chain avoid } {
  for { set tries 0 } { $tries < [llength $chain] } { incr tries } {
    set name [[lindex $chain end] getName]
    set hit 0
    foreach pattern $avoid {
      if { [string match $pattern $name] } {
        set hit 1
      }
    }
    if { !$hit } {
      return $chain
    }
    set chain [concat [lrange $chain end end] [lrange $chain 0 end-1]]
  }
  error "scan_stitch: every flop of a chain matches the end exclusions"
}

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Gives a scan output port a net of its own. The constant that the RTL gave
# it comes from a tie cell, perhaps behind buffers, which are removed once
# they drive nothing else.
proc free_output_port { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  $bterm disconnect
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 } {
      break
    }
    odb::dbNet_destroy $net
    set net "NULL"
    if { $driver == {} } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } elseif { ![string match TIE* $master] } {
      error "scan_stitch: $name was driven by [$driver getName] ($master)"
    }
    odb::dbInst_destroy $driver
  }
  set net [odb::dbNet_create $block $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block ${name}_scan]
  }
  $bterm connect $net
  return $net
}

# Stitches one chain from port scan_in[index] to port scan_out[index]. The
# last flop drives the output port through a buffer of its own, so the port's
# load stays off the flop's functional net.
proc stitch_chain { chain in_port out_port buffer_master } {
  set block [ord::get_db_block]
  set previous [port_net $in_port]
  foreach inst $chain {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [output_net $inst]
  }

  set out_net [free_output_port $out_port]
  set last [lindex $chain end]
  set buffer [odb::dbInst_create $block $buffer_master [$last getName]_scan_out]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Stitches every scan flop into chains of at most max_length flops. domains
# is a list of {clock_port chain_count} in port order: the chains of the first
# clock take the first ports from first_port on. Returns the chains as lists
# of instance names, in the same order.
proc stitch_scan_chains { domains first_port max_length { avoid {} } } {
  set db [ord::get_db]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

  set by_clock [dict create]
  foreach inst [scan_flop_insts] {
    set root [clock_root $inst]
    if { $root == {} } {
      error "scan_stitch: no clock port behind [$inst getName]"
    }
    dict lappend by_clock $root $inst
  }
  foreach root [dict keys $by_clock] {
    if { [lsearch -exact -index 0 $domains $root] < 0 } {
      error "scan_stitch: flops on clock $root have no chains"
    }
  }

  set index $first_port
  set result {}
  foreach domain $domains {
    lassign $domain root count
    if { ![dict exists $by_clock $root] } {
      error "scan_stitch: no scan flop on clock $root"
    }
    set flops [dict get $by_clock $root]
    foreach chain [chains_by_location $flops $count] {
      if { [llength $chain] > $max_length } {
        error "scan_stitch: chain $index has [llength $chain] flops, more than $max_length"
      }
      set chain [move_from_end $chain $avoid]
      stitch_chain $chain "scan_in\[$index\]" "scan_out\[$index\]" $buffer_master
      lappend result [lmap inst $chain { $inst getName }]
      puts [format "Scan chain %3d: %4d flops on %s" $index [llength $chain] $root]
      incr index
    }
  }
  return $result
}

# One line a chain: port index, clock, and the flops from scan_in outwards.
proc write_chain_list { file_name first_port chains } {
  set out [open $file_name w]
  set index $first_port
  foreach chain $chains {
    puts $out "$index [llength $chain] [join $chain { }]"
    incr index
  }
  close $out
}

# The scan pin that a net feeds, through buffers. Buffers on the way are
# collected in the list that buffers_name names.
proc next_scan_pin { net buffers_name } {
  upvar $buffers_name buffers
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SI" && ![regexp {_clone[0-9]+$} [$inst getName]] } {
        return $iterm
      }
      if { [string match *_scan_out [$inst getName]] } {
        return $iterm
      }
      if { $pin == "A" && [string match BUF* [[$inst getMaster] getName]] } {
        set next $inst
      }
    }
    if { $next == {} } {
      return {}
    }
    lappend buffers $next
    set net [[$next findITerm Y] getNet]
  }
  return {}
}

# Reorders every chain after the clock tree is built, so that a chain link
# seldom runs from an early clock to a late one, which is a hold miss. The
# flops of a chain are grouped by their leaf clock net, the groups follow each
# other from the latest mean clock arrival to the earliest, and inside a group
# the flops keep their order by location. No chain ends on a flop that
# matches a pattern in avoid. Buffers that repair placed on chain links are removed,
# since the links change. Returns the chain wire length before and after, as
# the sum of the links' Manhattan distances in um.
proc reorder_chains_by_clock { first_port { avoid {} } } {
  set block [ord::get_db_block]
  set index $first_port
  set length_before 0.0
  set length_after 0.0
  while { [set in_bterm [$block findBTerm "scan_in\[$index\]"]] != "NULL" } {
    set head [$in_bterm getNet]
    set buffers {}
    set flops {}
    set net $head
    set tail {}
    while { 1 } {
      set pin [next_scan_pin $net buffers]
      if { $pin == {} } {
        error "scan_reorder: chain $index ends at net [$net getName]"
      }
      set inst [$pin getInst]
      if { [string match *_scan_out [$inst getName]] } {
        set tail $pin
        break
      }
      lappend flops $inst
      if { [llength $flops] > 1000 } {
        error "scan_reorder: chain $index does not end"
      }
      set net [[$inst findITerm QN] getNet]
    }

    set arrivals [dict create]
    foreach inst $flops {
      dict lappend arrivals [[[$inst findITerm CLK] getNet] getName] \
        [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
    set keyed {}
    set position 0
    foreach inst $flops {
      set group_name [[[$inst findITerm CLK] getNet] getName]
      set group [dict get $arrivals $group_name]
      set mean [expr { [tcl::mathop::+ {*}$group] / [llength $group] }]
      lappend keyed [list $mean $group_name $position $inst]
      incr position
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -index 1 $keyed]
    set order [move_from_end [lmap entry [lsort -real -decreasing -index 0 $keyed] { lindex $entry 3 }] $avoid]
    set length_before [expr { $length_before + [chain_length $flops] }]
    set length_after [expr { $length_after + [chain_length $order] }]

    set previous $head
    foreach inst $order {
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous
    # A buffer on a link is removed only once nothing else hangs on its
    # output, downstream first: repair can share one buffer between a link
    # and functional loads, and removing that one left its functional loads
    # undriven (wire19353/A, runs/cluster-route-4.rst).
    set removed 0
    foreach buffer [lreverse $buffers] {
      set out_net [[$buffer findITerm Y] getNet]
      if { $out_net != "NULL" && ([llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 0) } {
        continue
      }
      odb::dbInst_destroy $buffer
      if { $out_net != "NULL" } {
        odb::dbNet_destroy $out_net
      }
      incr removed
    }
    puts [format "Scan chain %3d: %4d flops on %3d leaf nets, %d of %d link buffers removed" \
      $index [llength $order] [dict size $arrivals] $removed [llength $buffers]]
    incr index
  }
  tie_clone_scan_inputs
  return [list $length_before $length_after]
}

# Clones from clone_flops.tcl stay off the chains. Their SI is tied low, since
# sharing the original's SI net would add a load to the previous flop of the
# chain for every clone. A clone loads D whenever scan_en is low, so it equals
# its original in functional mode and after the first capture cycle.
proc tie_clone_scan_inputs {} {
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
  set tied 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(.*)_clone[0-9]+$} [$inst getName] -> original_name] } {
      continue
    }
    if { [$block findInst $original_name] == "NULL" } {
      error "scan_reorder: no original for clone [$inst getName]"
    }
    set tie [odb::dbInst_create $block $tie_master [$inst getName]_scan_tie]
    set net [odb::dbNet_create $block [$inst getName]_scan_low]
    [$tie findITerm L] connect $net
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $net
    set box [$inst getBBox]
    $tie setLocation [$box xMin] [$box yMin]
    $tie setPlacementStatus PLACED
    incr tied
  }
  puts "Scan inputs of $tied clones tied low"
}

proc chain_length { insts } {
  set length 0
  set previous {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    if { $previous != {} } {
      lassign $previous px py
      incr length [expr { abs($x - $px) + abs($y - $py) }]
    }
    set previous [list $x $y]
  }
  return [ord::dbu_to_microns $length]
}
