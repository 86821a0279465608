# Tile pins, all on the south edge

# The north row of the cluster sees this edge facing the channel, and the
# mirrored south row sees it facing north, with the same order from west to
# east. Scan sits at the west end, then the feeder, request and gather buses
# in the bit order of the channel, then the slow control pins.
set groups {
  {scan_en scan_in scan_out}
  {feed_data feed_valid feed_kind feed_slot feed_index}
  {free_valid free_row}
  {req_valid req_row req_word req_slot}
  {gather_data gather_valid gather_kind gather_row}
  {req_ack gather_ack}
  {cfg_checkpoint}
  {tile_enable}
  {tile_reset}
}
set clock_port clk

# ports by bus name, each bus in bit order
set block [ord::get_db_block]
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
    dict lappend buses $bus [list $bit $name]
  } else {
    dict lappend buses $name [list 0 $name]
  }
}

set order {}
foreach group $groups {
  foreach bus $group {
    if { ![dict exists $buses $bus] } {
      error "pins.tcl: no port $bus"
    }
    foreach bit [lsort -integer -index 0 [dict get $buses $bus]] {
      lappend order [lindex $bit 1]
    }
    dict unset buses $bus
  }
}
if { ![dict exists $buses $clock_port] } {
  error "pins.tcl: no port $clock_port"
}
dict unset buses $clock_port
if { [dict size $buses] > 0 } {
  error "pins.tcl: ports without a place: [dict keys $buses]"
}

# The clock takes the middle slot and the two slots either side stay empty.
set clock_gap 2
set middle [expr { [llength $order] / 2 }]
set slots [concat [lrange $order 0 [expr { $middle - 1 }]] \
  [lrepeat $clock_gap {}] [list $clock_port] [lrepeat $clock_gap {}] \
  [lrange $order $middle end]]

# Slots are spread evenly over the core's width and alternate between M3 and
# M5, each pin on the nearest track of its layer.
set core [$block getCoreArea]
set west [expr { [ord::dbu_to_microns [$core xMin]] + 0.5 }]
set east [expr { [ord::dbu_to_microns [$core xMax]] - 0.5 }]
set pitch [expr { ($east - $west) / ([llength $slots] - 1) }]
set tech [ord::get_db_tech]
set pin_length 0.2
set layers {M3 M5}

foreach layer_name $layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks($layer_name) [lmap x [$grid getGridX] { ord::dbu_to_microns $x }]
  set width($layer_name) [ord::dbu_to_microns [$layer getWidth]]
}

proc nearest_track { tracks x } {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $x) < abs($best - $x) } {
      set best $track
    }
  }
  return $best
}

set placed 0
set index 0
foreach pin $slots {
  if { $pin != {} } {
    set layer_name [lindex $layers [expr { $index % 2 }]]
    set x [nearest_track $tracks($layer_name) [expr { $west + $index * $pitch }]]
    place_pin -pin_name $pin -layer $layer_name \
      -location [list $x [expr { $pin_length / 2 }]] \
      -pin_size [list $width($layer_name) $pin_length]
    incr placed
  }
  incr index
}
puts [format "Placed %d pins on the south edge, %.3f um apart" $placed $pitch]
