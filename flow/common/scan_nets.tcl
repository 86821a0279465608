# Nets that carry scan signals alone

# A net is a scan net when every load is an SI or SE pin (flops and clock
# gates), a hardened block's scan input, or a buffer or inverter that drives
# scan nets only.
proc scan_only_net { net } {
  global scan_only
  if { [info exists scan_only($net)] } {
    return $scan_only($net)
  }
  set scan_only($net) 0
  set name [$net getName]
  if { [llength [$net getBTerms]] > 0 && $name != "scan_en" && ![string match scan_in* $name] } {
    return 0
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr sinks
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if { $pin == "SI" || $pin == "SE" } {
      continue
    }
    if { [[$inst getMaster] isBlock] && ($pin == "scan_en" || [string match scan_in* $pin]) } {
      continue
    }
    if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      set output_net "NULL"
      foreach other [$inst getITerms] {
        if { [$other isOutputSignal] } {
          set output_net [$other getNet]
        }
      }
      if { $output_net != "NULL" && [scan_only_net $output_net] } {
        continue
      }
    }
    return 0
  }
  set scan_only($net) [expr { $sinks > 0 }]
  return $scan_only($net)
}

# Scan nets are split to at most max_fanout loads. Every other net is held
# with dont_touch meanwhile, because the split ignores functional timing.
proc repair_scan_nets { max_fanout } {
  global scan_only
  array unset scan_only
  set held_nets {}
  set open_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "SIGNAL" || [$net isDoNotTouch] } {
      continue
    }
    if { [scan_only_net $net] } {
      incr open_nets
    } else {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "Scan net repair: $open_nets scan nets open, [llength $held_nets] nets held"
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  set_max_fanout $max_fanout [current_design]
  repair_design_helper
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  # no fanout limit for the rest of the session
  set_max_fanout 100000 [current_design]
}

# Worst slew on the SE pins at the session's parasitics, in ps (the STA's
# user units). It is printed to be set against signoff's figure on the routed
# database.
proc report_scan_net_slew { } {
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin [get_pins -hierarchical */SE] {
    incr count
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if { $count == 0 } {
    error "report_scan_net_slew: no SE pins found"
  }
  puts "Scan enable slew: $count SE pins, worst [format %.1f $worst] ps at $worst_pin"
}
