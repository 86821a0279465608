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

# Splits flops into count chains of nearly equal length. The flops are cut
# into count vertical stripes of equal population, west to east. Each chain
# runs north along the west half of its stripe and back south along the east
# half, so it starts and ends near the south edge.
proc chains_by_location { flops count } {
  set located {}
  foreach inst $flops {
    lappend located [list $inst {*}[inst_centre $inst]]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set chains {}
  for { set chain 0 } { $chain < $count } { incr chain } {
    set first [expr { $chain * $total / $count }]
    set last [expr { ($chain + 1) * $total / $count - 1 }]
    set stripe [lrange $located $first $last]
    set half [expr { [llength $stripe] / 2 }]
    set north [lsort -integer -index 2 [lrange $stripe 0 [expr { $half - 1 }]]]
    set south [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    lappend chains [lmap entry [concat $north $south] { lindex $entry 0 }]
  }
  return $chains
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
