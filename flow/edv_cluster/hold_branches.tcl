# Hold delay on the hold path's own gate input

# The resizer puts hold buffers on a gather register's D pin, which the long
# select and reset paths share, so we move that delay to the gate input of
# the early tile data (cluster-grt-5). Not yet part of the flow.

# Hold buffers in a plain chain ahead of a register pin, nearest first
proc hb_hold_chain { pin_name } {
  set chain {}
  set pin [get_pins $pin_name]
  while { 1 } {
    set net [get_nets -of_objects $pin]
    if { $net == {} } {
      break
    }
    set pins [get_pins -of_objects $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 || [llength $pins] != 2 } {
      break
    }
    set buffer [get_cells -of_objects $driver]
    if { ![string match hold* [get_full_name $buffer]] \
      || ![string match BUF* [get_property $buffer ref_name]] } {
      break
    }
    lappend chain [get_full_name $buffer]
    set pin [get_pins -of_objects $buffer -filter "direction == input"]
  }
  return $chain
}

# The input pin by which a register pin's worst hold path enters the last
# gate with more than one input ahead of it, and that path's slack in ps
proc hb_hold_branch { pin_name } {
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $pin_name] \
    -group_path_count 1] 0]
  if { $path == {} } {
    return {}
  }
  set branch {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] != "input" || [get_full_name $pin] == $pin_name } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if { [llength $inputs] > 1 } {
      set branch [get_full_name $pin]
    }
  }
  return [list $branch [get_property $path slack]]
}

# Endpoints that miss setup by more than setup_limit ps behind a hold chain:
# the chains go, and each hold path's gate input gets delay buffers (cell, a
# step ps each) for what its hold slack lacks of margin ps, at most most a
# pin, measured again after each of rounds batches. estimate is the command
# that reads the parasitics again. Returns "endpoints removed added".
proc move_hold_to_branches { setup_limit margin cell step most rounds estimate } {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_limit \
    -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set chain [hb_hold_chain $pin]
    if { [llength $chain] > 0 } {
      lappend endpoints [list $pin $chain]
    }
  }
  set removed 0
  foreach entry $endpoints {
    lassign $entry pin chain
    remove_buffers {*}$chain
    incr removed [llength $chain]
  }
  eval $estimate
  set added 0
  set inserted [dict create]
  for { set round 1 } { $round <= $rounds } { incr round } {
    set plan {}
    foreach entry $endpoints {
      lassign $entry pin chain
      lassign [hb_hold_branch $pin] branch slack
      if { $branch == {} || $slack >= $margin } {
        continue
      }
      set done [expr { [dict exists $inserted $branch] ? [dict get $inserted $branch] : 0 }]
      set buffers [expr { min(max(1, int(ceil(($margin - $slack) / $step))), $most - $done) }]
      if { $buffers > 0 } {
        lappend plan [list $branch $buffers]
      }
    }
    puts "Hold branches, round $round: [llength $plan] gate inputs short"
    if { [llength $plan] == 0 } {
      break
    }
    foreach item $plan {
      lassign $item branch buffers
      for { set k 0 } { $k < $buffers } { incr k } {
        incr added
        insert_buffer -buffer_cell $cell -load_pins [get_pins $branch] \
          -buffer_name holdbranch_$added -net_name holdbranch_${added}_net
        dict incr inserted $branch
      }
    }
    eval $estimate
  }
  return [list [llength $endpoints] $removed $added]
}
