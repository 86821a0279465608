# Scan flop swap on the odb netlist

# Scan twin of a plain ASAP7 flop as {master invert}, or {} for a cell with no
# twin. SDFH and SDFL have only QN, so a Q flop needs an inverter after it.
proc scan_twin { master_name } {
  if { [regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge size flavour] } {
    return [list SDF${edge}${size}${flavour} 0]
  }
  if { [regexp {^DFF([HL])Q(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge size flavour] } {
    return [list SDF${edge}${size}${flavour} 1]
  }
  return {}
}

proc scan_inverter { twin_name } {
  regexp {_ASAP7_75t_[A-Z]+$} $twin_name flavour
  return [[ord::get_db] findMaster INVx2$flavour]
}

proc scan_skipped { name skip } {
  foreach pattern $skip {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc master_area { master } {
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  return [expr { $width * $height }]
}

# Plain flops that the swap would replace, as {instance twin invert}.
proc plain_flops { { skip {} } } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if { $twin != {} && ![scan_skipped [$inst getName] $skip] } {
      lappend found [list $inst {*}$twin]
    }
  }
  return $found
}

# Cell area in um2 that the swap will add.
proc scan_swap_growth { { skip {} } } {
  set db [ord::get_db]
  set growth 0.0
  foreach flop [plain_flops $skip] {
    lassign $flop inst twin_name invert
    set growth [expr { $growth + [master_area [$db findMaster $twin_name]] \
      - [master_area [$inst getMaster]] }]
    if { $invert } {
      set growth [expr { $growth + [master_area [scan_inverter $twin_name]] }]
    }
  }
  return $growth
}

# Every plain flop is swapped for its scan twin under the same instance name.
# SE and SI both go to enable_net, so with the scan enable low every flop
# still loads D until the chains are stitched. Instances that match a pattern
# in skip (reset synchronizers) keep their master.
proc swap_scan_flops { enable_net { skip {} } } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set inverters 0

  foreach flop [plain_flops $skip] {
    lassign $flop inst twin_name invert
    set twin_master [$db findMaster $twin_name]
    if { $twin_master == "NULL" } {
      error "no master $twin_name for [$inst getName]"
    }

    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm [expr { $invert ? "Q" : "QN" }]] getNet]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin_master $name]
    if { $status != "NONE" } {
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
    [$scan_flop findITerm CLK] connect $clock_net
    [$scan_flop findITerm D] connect $data_net
    [$scan_flop findITerm SE] connect $enable_net
    [$scan_flop findITerm SI] connect $enable_net

    if { $invert && $output_net != "NULL" } {
      set inverted_net [odb::dbNet_create $block ${name}_qn]
      set inverter [odb::dbInst_create $block [scan_inverter $twin_name] ${name}_q]
      [$scan_flop findITerm QN] connect $inverted_net
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect $output_net
      incr inverters
    } elseif { $output_net != "NULL" } {
      [$scan_flop findITerm QN] connect $output_net
    }
    incr swapped
  }

  puts "Swapped $swapped flops for scan flops, $inverters with an output inverter."
  return $swapped
}
