# Router markers by region of the cluster floorplan
#
# Reads the cluster's routed database (EDV_ODB) and the detailed router's
# marker report (EDV_DRC), and counts the markers by type and by region: over
# a tile, within EDV_EDGE_UM (default 2 um) of a tile's edge, beside an SRAM,
# in the centre, the middle channel, the plain channels and the die's edges.
# It is a report for finding where routing fails; it judges nothing. It stops
# on a marker it can't read or a report without markers.
#
#   EDV_ODB=... EDV_DRC=... openroad -no_init -exit scripts/drc_regions.tcl

set odb_file $::env(EDV_ODB)
set drc_file $::env(EDV_DRC)
set edge [expr { [info exists ::env(EDV_EDGE_UM)] ? $::env(EDV_EDGE_UM) : 2.0 }]

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro outlines in um: tiles and SRAMs
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set bb [$inst getBBox]
  set box [list [expr { [$bb xMin] / double($dbu) }] [expr { [$bb yMin] / double($dbu) }] \
             [expr { [$bb xMax] / double($dbu) }] [expr { [$bb yMax] / double($dbu) }]]
  if { [$master getName] == "edv_tile" } {
    lappend tiles $box
  } else {
    lappend srams $box
  }
}
if { [llength $tiles] == 0 } {
  error "drc_regions: no edv_tile instance in $odb_file"
}

# the centre lies between the tile columns; the middle channel between the rows
set tile_x {}
set south_top 0
set north_bottom 1e9
foreach box $tiles {
  lassign $box x0 y0 x1 y1
  lappend tile_x $x0 $x1
}
set die [$block getDieArea]
set die_h [expr { [$die yMax] / double($dbu) }]
set die_w [expr { [$die xMax] / double($dbu) }]
foreach box $tiles {
  lassign $box x0 y0 x1 y1
  if { $y1 < $die_h / 2 } {
    set south_top [expr { max($south_top, $y1) }]
  } else {
    set north_bottom [expr { min($north_bottom, $y0) }]
  }
}
# widest gap between tile columns is the centre
set xs [lsort -real -unique $tile_x]
set centre {0 0}
set widest 0
for { set i 1 } { $i < [llength $xs] } { incr i } {
  set gap [expr { [lindex $xs $i] - [lindex $xs [expr { $i - 1 }]] }]
  if { $gap > $widest } {
    set widest $gap
    set centre [list [lindex $xs [expr { $i - 1 }]] [lindex $xs $i]]
  }
}

proc inside { box x y margin } {
  lassign $box x0 y0 x1 y1
  expr { $x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin }
}

proc region { x y } {
  upvar tiles tiles srams srams edge edge centre centre south_top south_top north_bottom north_bottom
  foreach box $srams {
    if { [inside $box $x $y 2.0] } {
      return "sram"
    }
  }
  foreach box $tiles {
    if { [inside $box $x $y $edge] && ![inside $box $x $y [expr { -$edge }]] } {
      return "tile edge"
    }
    if { [inside $box $x $y 0] } {
      return "over tile"
    }
  }
  lassign $centre c0 c1
  if { $x > $c0 && $x < $c1 } {
    return "centre"
  }
  if { $y > $south_top && $y < $north_bottom } {
    return "middle channel"
  }
  return "plain channel or edge"
}

set in [open $drc_file]
set type ""
set count 0
set by_region [dict create]
set by_type [dict create]
set by_layer [dict create]
set by_supply [dict create]
set supply 0
while { [gets $in line] >= 0 } {
  if { [regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type] } {
    continue
  }
  if { [regexp {^\s*srcs:} $line] } {
    set supply [regexp {net:(VDD|VSS)\M} $line]
    continue
  }
  if { [regexp {^\s*comment:} $line] || [string trim $line] == "" } {
    continue
  }
  if { [regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)} \
          $line -> x0 y0 x1 y1 layer] } {
    if { $type == "" } {
      error "drc_regions: marker without a type: $line"
    }
    set where [region [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
    dict incr by_region $where
    dict incr by_type "$where / $type"
    dict incr by_layer "$where / $layer"
    if { $supply } {
      dict incr by_supply $where
    }
    set supply 0
    incr count
    set type ""
    continue
  }
  error "drc_regions: unread line in $drc_file: $line"
}
close $in
if { $count == 0 } {
  error "drc_regions: no marker in $drc_file"
}

puts [format "markers %d; die %.2f x %.2f um; centre x %.2f to %.2f; middle channel y %.2f to %.2f; tile edge band %.1f um" \
        $count $die_w $die_h {*}$centre $south_top $north_bottom $edge]
puts "region                  markers  with a supply net"
foreach {where n} [lsort -stride 2 -integer -decreasing -index 1 $by_region] {
  set s [expr { [dict exists $by_supply $where] ? [dict get $by_supply $where] : 0 }]
  puts [format "%-22s %8d %8d" $where $n $s]
}
puts "region / type           markers"
foreach {key n} [lsort -stride 2 -integer -decreasing -index 1 $by_type] {
  if { $n >= 100 } {
    puts [format "%-40s %8d" $key $n]
  }
}
puts "region / layer          markers"
foreach {key n} [lsort -stride 2 -integer -decreasing -index 1 $by_layer] {
  if { $n >= 200 } {
    puts [format "%-40s %8d" $key $n]
  }
}
