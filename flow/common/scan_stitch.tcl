# Scan chain stitching by location on the odb netlist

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
# is a list of {clock_port chain_count} in port order, and the chains of the
# first clock take the first ports from first_port on. Returns the chains as
# lists of instance names, in the same order.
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
# collected in the list that buffers_name names. A flop's output can drive
# its functional loads and the next SI through buffers of one repaired tree,
# so every buffer branch is searched, to a depth of 16.
proc next_scan_pin { net buffers_name { depth 0 } } {
  upvar $buffers_name buffers
  if { $depth >= 16 } {
    return {}
  }
  set branches {}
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
      lappend branches $inst
    }
  }
  foreach branch $branches {
    set path {}
    set found [next_scan_pin [[$branch findITerm Y] getNet] path [expr { $depth + 1 }]]
    if { $found != {} } {
      lappend buffers $branch
      foreach inst $path {
        lappend buffers $inst
      }
      return $found
    }
  }
  return {}
}

# Reorders every chain after the clock tree is built, so that a chain link
# seldom runs from an early clock to a late one, which is a hold miss. The
# flops of a chain are grouped by their leaf clock net, the groups follow each
# other from the latest mean clock arrival to the earliest, and inside a group
# the flops keep their order by location. No chain ends on a flop that
# matches a pattern in avoid. Buffers that repair placed on chain links are
# removed, since the links change. Flop clones then shadow their originals in
# shift (shadow_clones). Returns the chain wire length before and after, as
# the sum of the links' Manhattan distances in um.
proc reorder_chains_by_clock { first_port { avoid {} } { max_length 400 } } {
  set block [ord::get_db_block]
  set index $first_port
  set length_before 0.0
  set length_after 0.0

  # trace
  set chains {}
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
    set length_before [expr { $length_before + [chain_length $flops] }]
    lappend chains [dict create index $index head $head tail $tail buffers $buffers \
      order [order_by_clock $flops]]
    incr index
  }

  set families [clone_families]
  set chains [place_family_heads $chains $families $max_length]

  foreach chain $chains {
    set order [dict get $chain order]
    if { [dict size $families] > 0 } {
      set order [place_family_originals $order $families]
    }
    set order [move_from_end $order $avoid]
    set length_after [expr { $length_after + [chain_length $order] }]

    set previous [dict get $chain head]
    foreach inst $order {
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set tail [dict get $chain tail]
    $tail disconnect
    $tail connect $previous
    # A buffer on a link is removed only once nothing else hangs on its
    # output, downstream first. Repair can share one buffer between a link and
    # functional loads, and removing that one left its functional loads
    # undriven (wire19353/A, runs/cluster-route-4.rst).
    set removed 0
    set buffers [dict get $chain buffers]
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
    puts [format "Scan chain %3d: %4d flops, %d of %d link buffers removed" \
      [dict get $chain index] [llength $order] $removed [llength $buffers]]
  }
  shadow_clones $families
  return [list $length_before $length_after]
}

proc order_by_clock { flops } {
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
  return [lmap entry [lsort -real -decreasing -index 0 $keyed] { lindex $entry 3 }]
}

# Clones from clone_flops.tcl by original, as {original_name {clone ...}}.
proc clone_families {} {
  set block [ord::get_db_block]
  set families [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^(.*)_clone[0-9]+$} [$inst getName] -> original_name] } {
      if { [$block findInst $original_name] == "NULL" } {
        error "scan_reorder: no original for clone [$inst getName]"
      }
      dict lappend families $original_name $inst
    }
  }
  return $families
}

# Loads of a flop's output through buffers and inverters, scan pins left out.
proc scan_free_loads { net { depth 0 } } {
  if { $depth > 64 } {
    error "scan_reorder: buffer chain deeper than 64 at [$net getName]"
  }
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SI" || [string match *_scan_out [$inst getName]] } {
      continue
    }
    if { [repeater_kind [$inst getMaster]] == 0 } {
      incr count
      continue
    }
    set output [[repeater_output $inst] getNet]
    if { $output != "NULL" } {
      incr count [scan_free_loads $output [expr { $depth + 1 }]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      incr count
    }
  }
  return $count
}

proc flop_scan_free_loads { inst } {
  set net [[$inst findITerm QN] getNet]
  if { $net == "NULL" } {
    return 0
  }
  return [scan_free_loads $net]
}

# A clone's SI joins its original's SI, so the predecessor in the chain drives
# every copy's SI as well and counts them against the flop fanout limit.
# Families too large for any predecessor start a chain, where the scan input
# port drives them. The largest go first, each to its own chain, or to the
# nearest chain that has no family at its head yet.
proc place_family_heads { chains families max_length { limit 24 } { head_size 16 } } {
  set large {}
  dict for { original_name clones } $families {
    if { [llength $clones] >= $head_size } {
      lappend large [list $original_name [llength $clones]]
    }
  }
  if { [llength $large] > [llength $chains] } {
    error "scan_reorder: [llength $large] clone families need a chain head, only [llength $chains] chains"
  }
  set block [ord::get_db_block]
  set centres {}
  foreach chain $chains {
    set xs {}
    set ys {}
    foreach inst [dict get $chain order] {
      lassign [inst_centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
    lappend centres [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
      [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
  }
  foreach entry [lsort -integer -decreasing -index 1 $large] {
    set original [$block findInst [lindex $entry 0]]
    set home -1
    for { set i 0 } { $i < [llength $chains] } { incr i } {
      if { [lsearch -exact [dict get [lindex $chains $i] order] $original] >= 0 } {
        set home $i
      }
    }
    if { $home < 0 } {
      error "scan_reorder: clone original [$original getName] is on no chain"
    }
    set target $home
    if { [dict exists [lindex $chains $home] family_head] } {
      lassign [inst_centre $original] x y
      set best {}
      for { set i 0 } { $i < [llength $chains] } { incr i } {
        set chain [lindex $chains $i]
        if { [dict exists $chain family_head] || [llength [dict get $chain order]] >= $max_length } {
          continue
        }
        lassign [lindex $centres $i] cx cy
        set distance [expr { abs($cx - $x) + abs($cy - $y) }]
        if { $best == {} || $distance < [lindex $best 1] } {
          set best [list $i $distance]
        }
      }
      if { $best == {} } {
        error "scan_reorder: no chain left to start with [$original getName]"
      }
      set target [lindex $best 0]
    }
    set home_chain [lindex $chains $home]
    set order [dict get $home_chain order]
    set order [lreplace $order [lsearch -exact $order $original] [lsearch -exact $order $original]]
    dict set home_chain order $order
    lset chains $home $home_chain
    set target_chain [lindex $chains $target]
    dict set target_chain order [linsert [dict get $target_chain order] 0 $original]
    dict set target_chain family_head [$original getName]
    lset chains $target $target_chain
    puts "Scan chain [dict get $target_chain index] starts with [$original getName], [lindex $entry 1] clones"
  }
  return $chains
}

# Every other family's original must follow a flop that can take the clones'
# SI loads within the limit, or the scan input port. Where its predecessor
# can't, the original moves behind the nearest flop of the chain that can,
# preferring the same leaf clock net.
proc place_family_originals { order families { limit 24 } } {
  set block [ord::get_db_block]
  set loads [dict create]
  foreach inst $order {
    dict set loads $inst [flop_scan_free_loads $inst]
  }
  for { set pass 0 } { $pass < 8 } { incr pass } {
    set changed 0
    for { set position 0 } { $position < [llength $order] } { incr position } {
      set original [lindex $order $position]
      if { $position == 0 || ![dict exists $families [$original getName]] } {
        continue
      }
      set size [llength [dict get $families [$original getName]]]
      set previous [lindex $order [expr { $position - 1 }]]
      if { [dict get $loads $previous] + 1 + $size <= $limit } {
        continue
      }
      set order [lreplace $order $position $position]
      set clock_net [[$original findITerm CLK] getNet]
      lassign [inst_centre $original] x y
      set best {}
      for { set i 0 } { $i < [llength $order] } { incr i } {
        set host [lindex $order $i]
        if { [dict get $loads $host] + 1 + $size > $limit } {
          continue
        }
        set next [lindex $order [expr { $i + 1 }]]
        if { $next != {} && [dict exists $families [$next getName]] } {
          continue
        }
        lassign [inst_centre $host] hx hy
        set cost [expr { abs($hx - $x) + abs($hy - $y) }]
        if { [[$host findITerm CLK] getNet] != $clock_net } {
          set cost [expr { $cost + 1000000000 }]
        }
        if { $best == {} || $cost < [lindex $best 1] } {
          set best [list $i $cost]
        }
      }
      if { $best == {} } {
        error "scan_reorder: no flop can drive the $size clones of [$original getName] within $limit loads"
      }
      set order [linsert $order [expr { [lindex $best 0] + 1 }] $original]
      set changed 1
    }
    if { !$changed } {
      return $order
    }
  }
  error "scan_reorder: clone originals still move after 8 passes"
}

# A clone's SI takes its original's SI through a buffer of the family's own,
# so that after every scan load each clone holds its original's value.
proc shadow_clones { families } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set shadowed 0
  dict for { original_name clones } $families {
    set source [[[$block findInst $original_name] findITerm SI] getNet]
    if { $source == "NULL" } {
      error "scan_reorder: $original_name has no scan input"
    }
    set buffer [odb::dbInst_create $block $master ${original_name}_shadow]
    set net [odb::dbNet_create $block ${original_name}_shadow_si]
    if { $buffer == "NULL" || $net == "NULL" } {
      error "scan_reorder: shadow buffer of $original_name exists already"
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach clone $clones {
      set scan_in [$clone findITerm SI]
      $scan_in disconnect
      $scan_in connect $net
      lassign [inst_centre $clone] x y
      lappend xs $x
      lappend ys $y
      incr shadowed
    }
    $buffer setLocation [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
      [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    $buffer setPlacementStatus PLACED
  }
  if { $shadowed > 0 } {
    puts "Scan inputs of $shadowed clones follow their originals through [dict size $families] buffers"
  }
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
