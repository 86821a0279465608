# Flop cloning by placement, to bound every flop's load count

# Buffers and inverters as Liberty knows them, cached by master name. The
# kind is 0 for other cells, 1 for a buffer and 2 for an inverter.
proc repeater_kind { master } {
  global repeater_kinds
  set name [$master getName]
  if { ![info exists repeater_kinds($name)] } {
    set kind 0
    set cells [get_lib_cells -quiet */$name]
    if { [llength $cells] == 0 } {
      if { [$master getType] == "CORE" } {
        error "clone_flops: no Liberty cell for $name"
      }
    } elseif { [get_property [lindex $cells 0] is_inverter] } {
      set kind 2
    } elseif { [get_property [lindex $cells 0] is_buffer] } {
      set kind 1
    }
    set repeater_kinds($name) $kind
  }
  return $repeater_kinds($name)
}

proc repeater_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "clone_flops: [$inst getName] has no output pin"
}

proc has_output_port { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      return 1
    }
  }
  return 0
}

# Sink pins reached from a net through buffers and inverters, with every
# output port as one load.
proc net_loads { net { depth 0 } } {
  if { $depth > 64 } {
    error "clone_flops: buffer chain deeper than 64 at [$net getName]"
  }
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [repeater_kind [$inst getMaster]] == 0 } {
      incr count
      continue
    }
    set output [[repeater_output $inst] getNet]
    if { $output != "NULL" } {
      incr count [net_loads $output [expr { $depth + 1 }]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      incr count
    }
  }
  return $count
}

proc flop_output { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend found $iterm
    }
  }
  if { [llength $found] != 1 } {
    error "clone_flops: [$inst getName] has [llength $found] output pins, cloning needs one"
  }
  return [lindex $found 0]
}

# Edge-triggered flops of the block, without the clock gates.
proc block_flops { } {
  set flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  if { [llength $flops] == 0 } {
    error "clone_flops: no flop in the block"
  }
  return $flops
}

# {name count} of every flop, busiest first.
proc flop_load_counts { } {
  set counts {}
  foreach flop [block_flops] {
    set count 0
    foreach iterm [$flop getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        incr count [net_loads [$iterm getNet]]
      }
    }
    lappend counts [list [$flop getName] $count]
  }
  return [lsort -integer -decreasing -index 1 $counts]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Walks the buffer and inverter tree below net and appends its leaves and
# repeaters to the caller's lists. A leaf is {kind object parity weight x y
# fixed}. Scan links (SI pins of flops on a chain, scan_out ports) are fixed
# to the original flop.
# A repeater that drives an output port is kept as a leaf, because the port
# cannot move to another net.
proc tree_leaves { net parity leaves_name repeaters_name { depth 0 } } {
  upvar 1 $leaves_name leaves
  upvar 1 $repeaters_name repeaters
  if { $depth > 64 } {
    error "clone_flops: buffer chain deeper than 64 at [$net getName]"
  }

  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind [$inst getMaster]]
    if { $kind == 0 } {
      # A clone's SI pin is no scan link, so it can go to any copy.
      set fixed [expr { [[$iterm getMTerm] getName] == "SI" && ![is_clone $inst] }]
      lappend leaves [list iterm $iterm $parity 1 {*}[inst_center $inst] $fixed]
      continue
    }

    set output [[repeater_output $inst] getNet]
    if { $output != "NULL" && [has_output_port $output] } {
      set fixed 0
      foreach bterm [$output getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          set fixed 1
        }
      }
      lappend leaves [list iterm $iterm $parity [net_loads $output] {*}[inst_center $inst] $fixed]
      continue
    }
    if { [$inst isDoNotTouch] } {
      error "clone_flops: [$inst getName] in the tree of [$net getName] is dont_touch"
    }
    lappend repeaters $inst
    if { $output != "NULL" } {
      tree_leaves $output [expr { $kind == 2 ? !$parity : $parity }] leaves repeaters [expr { $depth + 1 }]
    }
  }

  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] != "OUTPUT" } {
      continue
    }
    if { $depth > 0 } {
      error "clone_flops: port [$bterm getName] sits inside the tree of a flop"
    }
    set location [$bterm getFirstPinLocation]
    lappend leaves [list bterm $bterm $parity 1 [lindex $location 1] [lindex $location 2] 1]
  }
}

proc leaf_weight { leaves } {
  set total 0
  foreach leaf $leaves {
    incr total [lindex $leaf 3]
  }
  return $total
}

proc leaf_centroid { leaves } {
  set x 0.0
  set y 0.0
  foreach leaf $leaves {
    set x [expr { $x + [lindex $leaf 4] }]
    set y [expr { $y + [lindex $leaf 5] }]
  }
  set count [llength $leaves]
  return [list [expr { round($x / $count) }] [expr { round($y / $count) }]]
}

# Splits leaves into count groups by recursive bisection along the longer
# spread, each side getting a share of the weight that matches its share of
# the groups.
proc bisect_leaves { leaves count } {
  if { $count == 1 } {
    return [list $leaves]
  }
  set xs [lmap leaf $leaves { lindex $leaf 4 }]
  set ys [lmap leaf $leaves { lindex $leaf 5 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 4 : 5 }]
  set sorted [lsort -integer -index $axis $leaves]

  set first_count [expr { $count / 2 }]
  set target [expr { round(double([leaf_weight $leaves]) * $first_count / $count) }]
  set weight 0
  set cut 0
  foreach leaf $sorted {
    if { $weight + [lindex $leaf 3] > $target && $cut > 0 } {
      break
    }
    incr weight [lindex $leaf 3]
    incr cut
  }
  return [concat [bisect_leaves [lrange $sorted 0 [expr { $cut - 1 }]] $first_count] \
    [bisect_leaves [lrange $sorted $cut end] [expr { $count - $first_count }]]]
}

proc group_distance { leaf group } {
  lassign [leaf_centroid $group] x y
  return [expr { abs([lindex $leaf 4] - $x) + abs([lindex $leaf 5] - $y) }]
}

# Moves every fixed leaf into the first group that holds one, trading each
# for the movable leaf of that group that lies nearest the group it leaves.
# Without fixed leaves the group nearest origin is home. Returns the groups
# with the home group first.
proc gather_fixed { groups origin } {
  set home -1
  for { set index 0 } { $index < [llength $groups] } { incr index } {
    if { [lsearch -exact -index 6 [lindex $groups $index] 1] >= 0 } {
      set home $index
      break
    }
  }
  if { $home < 0 } {
    set point [list {} {} {} {} {*}$origin]
    set best_distance {}
    for { set index 0 } { $index < [llength $groups] } { incr index } {
      set distance [group_distance $point [lindex $groups $index]]
      if { $home < 0 || $distance < $best_distance } {
        set home $index
        set best_distance $distance
      }
    }
    return [concat [list [lindex $groups $home]] [lreplace $groups $home $home]]
  }

  for { set index 0 } { $index < [llength $groups] } { incr index } {
    if { $index == $home } {
      continue
    }
    while { [set position [lsearch -exact -index 6 [lindex $groups $index] 1]] >= 0 } {
      set group [lindex $groups $index]
      set fixed [lindex $group $position]
      set home_group [lindex $groups $home]
      set best -1
      set best_distance {}
      for { set candidate 0 } { $candidate < [llength $home_group] } { incr candidate } {
        set leaf [lindex $home_group $candidate]
        if { [lindex $leaf 6] } {
          continue
        }
        set distance [group_distance $leaf $group]
        if { $best < 0 || $distance < $best_distance } {
          set best $candidate
          set best_distance $distance
        }
      }
      if { $best < 0 } {
        error "clone_flops: no movable leaf left to trade for a scan link"
      }
      set traded [lindex $home_group $best]
      lset groups $index [lreplace $group $position $position $traded]
      lset groups $home [lreplace $home_group $best $best $fixed]
    }
  }
  return [concat [list [lindex $groups $home]] [lreplace $groups $home $home]]
}

# Original flop and its clones, the original first, clones in number order.
proc flop_family { block base } {
  set members [list $base]
  set number 1
  while { [set clone [$block findInst [$base getName]_clone$number]] != "NULL" } {
    lappend members $clone
    incr number
  }
  return $members
}

proc family_base { block inst } {
  if { [regexp {^(.*)_clone[0-9]+$} [$inst getName] -> base_name] } {
    set base [$block findInst $base_name]
    if { $base != "NULL" } {
      return $base
    }
  }
  return $inst
}

proc is_clone { inst } {
  return [expr { [family_base [$inst getBlock] $inst] != $inst }]
}

proc new_net { block name } {
  set net [odb::dbNet_create $block $name]
  if { $net == "NULL" } {
    error "clone_flops: net $name exists already"
  }
  return $net
}

proc place_at { inst center } {
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr { [lindex $center 0] - [$master getWidth] / 2 }] \
    [expr { [lindex $center 1] - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

# Rebuilds the output trees of one flop and its clones so that every copy
# drives at most limit loads near it. Returns {copies_before copies_after
# repeaters_removed inverters_added area_added}, area in DBU squared.
proc rebalance_family { base limit inverter_master } {
  set block [ord::get_db_block]
  set members [flop_family $block $base]

  # leaves of every copy
  set leaves {}
  set repeaters {}
  foreach member $members {
    set net [[flop_output $member] getNet]
    if { $net != "NULL" } {
      tree_leaves $net 0 leaves repeaters
    }
  }
  set total [leaf_weight $leaves]
  foreach leaf $leaves {
    if { [lindex $leaf 3] > $limit } {
      error "clone_flops: a kept port buffer behind [$base getName] carries [lindex $leaf 3] loads"
    }
  }

  # groups, one more copy while a group is over the limit
  set count [expr { max(1, ($total + $limit - 1) / $limit) }]
  while { 1 } {
    set groups [gather_fixed [bisect_leaves $leaves $count] [inst_center $base]]
    set worst [tcl::mathfunc::max {*}[lmap group $groups { leaf_weight $group }]]
    if { $worst <= $limit } {
      break
    }
    incr count
    if { $count > [llength $leaves] } {
      error "clone_flops: [$base getName] cannot be split into groups of $limit"
    }
  }

  # old tree out
  set area 0
  set internal {}
  foreach leaf $leaves {
    lassign $leaf kind object
    if { $kind == "iterm" } {
      $object disconnect
    }
  }
  foreach repeater $repeaters {
    set output [[repeater_output $repeater] getNet]
    if { $output != "NULL" } {
      lappend internal $output
    }
    set master [$repeater getMaster]
    set area [expr { $area - [$master getWidth] * [$master getHeight] }]
    odb::dbInst_destroy $repeater
  }
  foreach net $internal {
    odb::dbNet_destroy $net
  }

  # Spare clones go, and missing ones are made with the original's inputs.
  set master [$base getMaster]
  set output_name [[[flop_output $base] getMTerm] getName]
  set copies_before [llength $members]
  while { [llength $members] > $count } {
    set spare [lindex $members end]
    set net [[flop_output $spare] getNet]
    odb::dbInst_destroy $spare
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    set area [expr { $area - [$master getWidth] * [$master getHeight] }]
    set members [lrange $members 0 end-1]
  }
  while { [llength $members] < $count } {
    set name [$base getName]_clone[llength $members]
    set clone [odb::dbInst_create $block $master $name]
    if { $clone == "NULL" } {
      error "clone_flops: instance $name exists already"
    }
    foreach iterm [$base getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { [$iterm isOutputSignal] || $type == "POWER" || $type == "GROUND" || [$iterm getNet] == "NULL" } {
        continue
      }
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set area [expr { $area + [$master getWidth] * [$master getHeight] }]
    lappend members $clone
  }

  # The original keeps its net and its place, and takes the group with the
  # scan link. Clones go to the centroids of the other groups.
  if { [[flop_output $base] getNet] == "NULL" } {
    [flop_output $base] connect [new_net $block [$base getName]_$output_name]
  }
  set inverters 0
  for { set index 0 } { $index < $count } { incr index } {
    set member [lindex $members $index]
    set group [lindex $groups $index]
    if { $index > 0 } {
      place_at $member [leaf_centroid $group]
      set net [[flop_output $member] getNet]
      if { $net == "NULL" } {
        set net [new_net $block [$member getName]_$output_name]
        [flop_output $member] connect $net
      }
    } else {
      set net [[flop_output $member] getNet]
    }

    set inverted [lsearch -all -inline -exact -index 2 $group 1]
    foreach leaf [lsearch -all -inline -exact -index 2 $group 0] {
      lassign $leaf kind object
      if { $kind == "iterm" } {
        $object connect $net
      }
    }
    if { [llength $inverted] > 0 } {
      if { [lsearch -exact -index 0 $inverted bterm] >= 0 } {
        error "clone_flops: port on the output of [$base getName] needs the inverted value"
      }
      # Instances and nets share one name space in Verilog.
      set name [$member getName]_${output_name}_inv
      set inverter [odb::dbInst_create $block $inverter_master ${name}_cell]
      if { $inverter == "NULL" } {
        error "clone_flops: instance ${name}_cell exists already"
      }
      set inverted_net [new_net $block $name]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted_net
      place_at $inverter [leaf_centroid $inverted]
      foreach leaf $inverted {
        [lindex $leaf 1] connect $inverted_net
      }
      set area [expr { $area + [$inverter_master getWidth] * [$inverter_master getHeight] }]
      incr inverters
    }
  }
  return [list $copies_before $count [llength $repeaters] $inverters $area]
}

# Clones every flop whose output reaches more than limit loads, and repeats
# while clone inputs on D and SI push other flops over. Nothing is legalized
# here. Returns a dict of figures for the report.
proc clone_flops { limit { inverter_name INVx2_ASAP7_75t_L } { max_passes 8 } } {
  set block [ord::get_db_block]
  set inverter_master [[ord::get_db] findMaster $inverter_name]
  if { $inverter_master == "NULL" } {
    error "clone_flops: no master $inverter_name"
  }

  set counts [flop_load_counts]
  set over 0
  foreach entry $counts {
    if { [lindex $entry 1] > $limit } {
      incr over
    }
  }
  set result [dict create flops [llength $counts] largest_before [lindex $counts 0 1] \
    over_before $over cloned {} clones_added 0 repeaters_removed 0 inverters_added 0 \
    area_added 0 passes 0]

  for { set pass 1 } { $pass <= $max_passes } { incr pass } {
    set families {}
    foreach entry $counts {
      lassign $entry name count
      if { $count <= $limit } {
        break
      }
      set base [family_base $block [$block findInst $name]]
      if { [lsearch -exact $families $base] < 0 } {
        lappend families $base
      }
    }
    if { [llength $families] == 0 } {
      break
    }
    dict set result passes $pass

    foreach base $families {
      lassign [rebalance_family $base $limit $inverter_master] before after removed inverters area
      if { [lsearch -exact [dict get $result cloned] [$base getName]] < 0 } {
        dict lappend result cloned [$base getName]
      }
      dict incr result clones_added [expr { $after - $before }]
      dict incr result repeaters_removed $removed
      dict incr result inverters_added $inverters
      dict set result area_added [expr { [dict get $result area_added] + $area }]
    }
    puts [format "Clone pass %d: %d flops rebalanced" $pass [llength $families]]
    set counts [flop_load_counts]
  }

  dict set result largest_after [lindex $counts 0 1]
  return $result
}

# Sinks reached from a net through buffers and inverters, appended to the
# caller's dict as key {source parity}. A key is INSTANCE/PIN, or port:NAME.
# Buffers that drive a port are taken as sinks, as in tree_leaves.
proc walk_sinks { net source parity map_name { depth 0 } } {
  upvar 1 $map_name map
  if { $depth > 64 } {
    error "clone_flops: buffer chain deeper than 64 at [$net getName]"
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind [$inst getMaster]]
    set output [expr { $kind == 0 ? "NULL" : [[repeater_output $inst] getNet] }]
    if { $kind == 0 || ($output != "NULL" && [has_output_port $output]) } {
      dict set map [$inst getName]/[[$iterm getMTerm] getName] [list $source $parity]
    } elseif { $output != "NULL" } {
      walk_sinks $output $source [expr { $kind == 2 ? !$parity : $parity }] map [expr { $depth + 1 }]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      dict set map port:[$bterm getName] [list $source $parity]
    }
  }
}

# Every sink of every flop, with the flop named by its original.
proc flop_sink_map { } {
  set block [ord::get_db_block]
  set map [dict create]
  foreach flop [block_flops] {
    set net [[flop_output $flop] getNet]
    if { $net != "NULL" } {
      walk_sinks $net [[family_base $block $flop] getName] 0 map
    }
  }
  return $map
}

# Compares the flop sinks after cloning with those before. Every sink must
# still see the same original flop at the same polarity. A sink that is new
# must be an input of a clone and see what the original's pin sees. A clone's
# input that no flop drives is on the original's net. One that a flop drives
# may sit on another copy of that flop than the original's pin.
proc check_clone_sinks { before } {
  set block [ord::get_db_block]
  set after [flop_sink_map]
  set wrong {}
  dict for { key value } $before {
    if { ![dict exists $after $key] } {
      lappend wrong "$key lost"
    } elseif { [dict get $after $key] != $value } {
      lappend wrong "$key sees [dict get $after $key], was $value"
    }
  }
  dict for { key value } $after {
    if { [dict exists $before $key] } {
      continue
    }
    if { [regexp {^(.*)_clone[0-9]+(/[^/]+)$} $key -> base_name pin] && [dict exists $before $base_name$pin] } {
      if { [dict get $before $base_name$pin] != $value } {
        lappend wrong "$key sees $value, the original's pin [dict get $before $base_name$pin]"
      }
    } else {
      lappend wrong "$key is a new sink"
    }
  }
  foreach flop [block_flops] {
    set base [family_base $block $flop]
    if { $base == $flop } {
      continue
    }
    foreach iterm [$base getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { [$iterm isOutputSignal] || $type == "POWER" || $type == "GROUND" } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { [dict exists $before [$base getName]/$pin] } {
        continue
      }
      set copy [$flop findITerm $pin]
      if { [$copy getNet] != [$iterm getNet] } {
        lappend wrong "[$flop getName]/[[$iterm getMTerm] getName] is not on the original's net"
      }
    }
  }

  if { [llength $wrong] > 0 } {
    error "clone_flops: [llength $wrong] flop sinks changed, first [lrange $wrong 0 4]"
  }
  puts "Flop sinks: [dict size $after] sinks, each on its original flop at its polarity"
}

# Standard cell area in um2.
proc standard_cell_area { } {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE" } {
      set area [expr { $area + [$master getWidth] * [$master getHeight] }]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double($area) / $dbu / $dbu }]
}

# Fails when any flop still drives more than limit loads. counts is a fresh
# result of flop_load_counts, or empty to count here.
proc check_flop_fanout { limit { counts {} } } {
  if { [llength $counts] == 0 } {
    set counts [flop_load_counts]
  }
  set over {}
  foreach entry $counts {
    if { [lindex $entry 1] > $limit } {
      lappend over $entry
    }
  }
  if { [llength $over] > 0 } {
    error "clone_flops: [llength $over] flops drive more than $limit loads, first [lrange $over 0 4]"
  }
  puts "Flop fanout: [llength $counts] flops, largest [lindex $counts 0 1] loads, limit $limit"
  return [lindex $counts 0 1]
}
