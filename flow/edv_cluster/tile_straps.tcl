# M7 supply straps over the tile centres
#
# The drop analysis draws a tile's current at the centre of each of its M6
# supply pins. Where the nearest cluster M7 strap lies 4.7 um from that
# centre, the 0.288 um pin carries 1.8 mA over that length, which gave
# 10.9 mV of the cluster's 14.2 mV (runs/cluster-eco-2.rst). Each tile whose
# centre has no strap of its own within reach gets a VDD and a VSS strap at
# its centre, over its own height. They are joined to the tile's M6 pins and
# to the M8 mesh with the vias that pdngen made for the same crossings.

proc ts_layer_boxes { net layer_name } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == $layer_name } {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# a via that pdngen placed on net between two layers, of the given size
proc ts_via { net bottom top width height } {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getBlockVia]
      if { $via == "NULL" } {
        continue
      }
      if { [[$via getBottomLayer] getName] != $bottom || [[$via getTopLayer] getName] != $top } {
        continue
      }
      if { [$box xMax] - [$box xMin] == $width && [$box yMax] - [$box yMin] == $height } {
        return $via
      }
    }
  }
  error "tile_straps: no $bottom to $top via of $width by $height on [$net getName]"
}

# A tile's supply pin boxes in die coordinates. The tiles stand N or FS.
proc ts_pin_boxes { inst pin_name } {
  set boxes {}
  set origin_x [lindex [$inst getLocation] 0]
  set origin_y [lindex [$inst getLocation] 1]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if { $orient == "R0" } {
        set y_low [expr { $origin_y + [$box yMin] }]
        set y_high [expr { $origin_y + [$box yMax] }]
      } elseif { $orient == "MX" } {
        set y_low [expr { $origin_y + $height - [$box yMax] }]
        set y_high [expr { $origin_y + $height - [$box yMin] }]
      } else {
        error "tile_straps: [$inst getName] stands $orient"
      }
      lappend boxes [list [expr { $origin_x + [$box xMin] }] $y_low \
        [expr { $origin_x + [$box xMax] }] $y_high [[$box getTechLayer] getName]]
    }
  }
  return $boxes
}

# Adds the strap pairs and returns the number of tiles that got one.
# reach_um: an existing strap of the same net this close to the centre serves.
proc add_tile_straps { reach_um } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer M7]
  set width [ord::microns_to_dbu 0.544]
  set half_gap [ord::microns_to_dbu 0.112]
  set track [ord::microns_to_dbu 0.064]
  set reach [ord::microns_to_dbu $reach_um]
  set clearance [ord::microns_to_dbu 0.4]

  set nets {}
  set straps {}
  set swires {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    dict set nets $name $net
    dict set straps $name [ts_layer_boxes $net M7]
    dict set swires $name [lindex [$net getSWires] 0]
  }
  set phase [expr { [[lindex [dict get $straps VDD] 0] xMin] % $track }]

  set added 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "edv_tile" } {
      continue
    }
    set tile [$inst getBBox]
    set centre [expr { ([$tile xMin] + [$tile xMax]) / 2 }]

    # nearest existing strap of each net
    set served 1
    foreach name {VDD VSS} {
      set nearest ""
      foreach box [dict get $straps $name] {
        if { [$box yMax] < [$tile yMin] || [$box yMin] > [$tile yMax] } {
          continue
        }
        set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $centre) }]
        if { $nearest == "" || $distance < $nearest } {
          set nearest $distance
        }
      }
      if { $nearest == "" || $nearest > $reach } {
        set served 0
      }
    }
    if { $served } {
      continue
    }

    # VDD west of the centre, VSS east, on the straps' track phase
    set vdd_low [expr { $centre - $half_gap - $width }]
    set vdd_low [expr { $vdd_low - (($vdd_low - $phase) % $track) }]
    set vss_low [expr { $vdd_low + $width + 2 * $half_gap }]
    set vss_low [expr { $vss_low + (($track - (($vss_low - $phase) % $track)) % $track) }]

    # spacing to the existing straps
    foreach name {VDD VSS} {
      foreach box [dict get $straps $name] {
        if { [$box yMax] < [$tile yMin] || [$box yMin] > [$tile yMax] } {
          continue
        }
        foreach low [list $vdd_low $vss_low] {
          if { [$box xMin] < $low + $width + $clearance && [$box xMax] > $low - $clearance } {
            error "tile_straps: [$inst getName] strap at [ord::dbu_to_microns $low] um is too close to a $name strap"
          }
        }
      }
    }

    foreach name {VDD VSS} low [list $vdd_low $vss_low] {
      set net [dict get $nets $name]
      set swire [dict get $swires $name]
      set high [expr { $low + $width }]
      set x [expr { ($low + $high) / 2 }]
      odb::dbSBox_create $swire $m7 $low [$tile yMin] $high [$tile yMax] STRIPE

      # the tile's M6 pins below
      set via [ts_via $net M6 M7 $width [ord::microns_to_dbu 0.288]]
      set count 0
      foreach box [ts_pin_boxes $inst $name] {
        lassign $box x_low y_low x_high y_high layer
        if { $layer != "M6" || $x_low > $low || $x_high < $high } {
          continue
        }
        odb::dbSBox_create $swire $via $x [expr { ($y_low + $y_high) / 2 }] STRIPE
        incr count
      }
      if { $count == 0 } {
        error "tile_straps: no M6 pin of $name under the strap on [$inst getName]"
      }

      # the M8 mesh above
      set via [ts_via $net M7 M8 $width [ord::microns_to_dbu 1.6]]
      set count 0
      foreach box [ts_layer_boxes $net M8] {
        if { [$box xMin] > $low || [$box xMax] < $high \
          || [$box yMin] < [$tile yMin] || [$box yMax] > [$tile yMax] } {
          continue
        }
        odb::dbSBox_create $swire $via $x [expr { ([$box yMin] + [$box yMax]) / 2 }] STRIPE
        incr count
      }
      if { $count == 0 } {
        error "tile_straps: no M8 strap of $name over [$inst getName]"
      }
    }
    puts [format "tile_straps: %s gets straps at %.3f and %.3f um" [$inst getName] \
      [ord::dbu_to_microns $vdd_low] [ord::dbu_to_microns $vss_low]]
    incr added
  }
  return $added
}
