# Tile and SRAM placement

set block [ord::get_db_block]

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  if { [llength $found] == 0 } {
    error "macros.tcl: no instance of $master_name"
  }
  return [lsort -command compare_names $found]
}

proc compare_names { a b } {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Macros go on a 0.432 um step in x, which holds the site and the M3 and M5
# tracks. SRAMs also go on the M4 pitch in y, so that their M4 pins sit on
# tracks, and tiles stay on the rows.
proc step_x { x { rounding round } } {
  return [expr { [tcl::mathfunc::$rounding [expr { $x / 0.432 }]] * 0.432 }]
}

proc step_y { y } {
  return [expr { round($y / 0.048) * 0.048 }]
}

proc place_at { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]

# tiles
# Quadrants are west-north, west-south, east-north and east-south. They take
# TILES / 4 tiles each, and the first TILES % 4 of them one more, numbered in
# that order, as edv_cluster.sv deals them to the feeders and chains. Within
# a quadrant the columns count from the centre outwards. The north row keeps
# its pins on the south edge and the south row is mirrored, so every tile
# faces the middle channel.
set tiles [instances_of edv_tile]
set count [llength $tiles]
set west_columns [expr { $count / 4 + ($count % 4 > 0 ? 1 : 0) }]
set quadrant_first {}
set first 0
for { set quadrant 0 } { $quadrant < 4 } { incr quadrant } {
  lappend quadrant_first $first
  incr first [expr { $count / 4 + ($quadrant < $count % 4 ? 1 : 0) }]
}
lassign [master_size edv_tile] tile_width tile_height
set gap $::env(EDV_TILE_GAP)
set edge_x $::env(EDV_EDGE_X)
set edge_y $::env(EDV_EDGE_Y)
set centre_west [expr { $edge_x + $west_columns * $tile_width + ($west_columns - 1) * $gap }]
set centre_east [expr { $centre_west + $::env(EDV_CENTRE_WIDTH) }]
set centre_middle [expr { ($centre_west + $centre_east) / 2 }]
set south_y $edge_y
set north_y [expr { $edge_y + $tile_height + $::env(EDV_MIDDLE_CHANNEL) }]

set seen {}
foreach inst $tiles {
  if { ![regexp {\[(\d+)\\?\]} [$inst getName] -> index] } {
    error "macros.tcl: no tile number in [$inst getName]"
  }
  if { [lsearch -exact $seen $index] >= 0 } {
    error "macros.tcl: tile number $index twice"
  }
  lappend seen $index
  set quadrant 3
  while { $index < [lindex $quadrant_first $quadrant] } {
    incr quadrant -1
  }
  set column [expr { $index - [lindex $quadrant_first $quadrant] }]
  if { $quadrant / 2 == 0 } {
    set x [expr { $centre_west - $tile_width - $column * ($tile_width + $gap) }]
  } else {
    set x [expr { $centre_east + $column * ($tile_width + $gap) }]
  }
  if { $quadrant % 2 == 0 } {
    place_at $inst [step_x $x] $north_y R0
  } else {
    place_at $inst [step_x $x] $south_y MX
  }
}

# Plain channels
# The channels between tile columns carry wires only, so soft blockages keep
# the placer out of them.
set tile_boxes {}
foreach inst $tiles {
  set box [$inst getBBox]
  lappend tile_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
foreach west $tile_boxes {
  lassign $west west_x0 west_y0 west_x1 west_y1
  foreach east $tile_boxes {
    lassign $east east_x0 east_y0 east_x1 east_y1
    if { $east_y0 == $west_y0 && $east_x0 > $west_x1 && $east_x0 - $west_x1 < 2 * $gap } {
      create_blockage -soft -region [list $west_x1 $west_y0 $east_x0 $west_y1]
    }
  }
}

# SRAMs
# The six 256x128 stand upright across the middle channel in back-to-back
# pairs, pins facing out: reference banks 0 and 1 west of the middle, 2 and 3
# east, and the checkpoint pair in the middle, nearest the result pins. The
# two 64x256 of the mask queue sit above the checkpoint pair, near the job
# pins, with their pins facing each other.
lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeram7_64x256] mask_width mask_height
set outer_logic 14.04
set pin_channel 4.0
set mask_channel 13.0
set mask_top_gap 6.0
set stack_gap 4.0

set checkpoint {}
set banks {}
foreach inst [instances_of fakeram_256x128] {
  if { [string match -nocase *ckpt* [$inst getName]] } {
    lappend checkpoint $inst
  } else {
    lappend banks $inst
  }
}
set masks [instances_of fakeram7_64x256]
if { [llength $checkpoint] != 2 || [llength $banks] != 4 || [llength $masks] != 2 } {
  error "macros.tcl: expected 2 checkpoint, 4 reference and 2 mask SRAMs, found\
    [llength $checkpoint], [llength $banks] and [llength $masks]"
}

set mask_y [expr { $die_height - $edge_y - $mask_top_gap - $mask_height }]
set bank_y [expr { ($die_height - $bank_height) / 2 }]
set checkpoint_y [expr { $mask_y - $stack_gap - $bank_height }]

set west_pair [expr { $centre_west + $outer_logic }]
set east_pair [expr { $centre_east - $outer_logic - 2 * $bank_width }]
set pairs [list \
  [lindex $banks 0] [lindex $banks 1] $west_pair $bank_y \
  [lindex $banks 2] [lindex $banks 3] $east_pair $bank_y \
  [lindex $checkpoint 0] [lindex $checkpoint 1] [expr { $centre_middle - $bank_width }] $checkpoint_y]
foreach { west east x y } $pairs {
  set x [step_x $x]
  place_at $west $x [step_y $y] R0
  place_at $east [step_x [expr { $x + $bank_width }] ceil] [step_y $y] MY
}

place_at [lindex $masks 0] [step_x [expr { $centre_middle - $mask_channel / 2 - $mask_width }] floor] \
  [step_y $mask_y] MY
place_at [lindex $masks 1] [step_x [expr { $centre_middle + $mask_channel / 2 }] ceil] [step_y $mask_y] R0

# Soft blockages keep the global placer out of the SRAM pin channels, so the
# pins stay reachable. Hold buffers may still be legalized into them.
foreach inst [concat $banks $checkpoint] {
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if { [$inst getOrient] == "R0" } {
    create_blockage -region [list [expr { $x0 - $pin_channel }] $y0 $x0 $y1] -soft
  } else {
    create_blockage -region [list $x1 $y0 [expr { $x1 + $pin_channel }] $y1] -soft
  }
}
set west_box [[lindex $masks 0] getBBox]
set east_box [[lindex $masks 1] getBBox]
create_blockage -soft -region [list \
  [ord::dbu_to_microns [$west_box xMax]] [ord::dbu_to_microns [$west_box yMin]] \
  [ord::dbu_to_microns [$east_box xMin]] [ord::dbu_to_microns [$east_box yMax]]]

# placement table
foreach inst [concat [lsort -command compare_names $tiles] $banks $checkpoint $masks] {
  set box [$inst getBBox]
  puts [format "macro %-40s %-16s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}
