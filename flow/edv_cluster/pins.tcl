# Cluster pins: job stream north over the centre, result stream south under
# it, clocks, resets and scan at the west end

# ORFS sources this file inside a procedure, so what the procedures below
# share is declared global.
global buses tracks width die_width die_height pin_length

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ports by bus name, each bus in bit order
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
    dict set buses $bus $bit $name
  } else {
    dict set buses $name 0 $name
  }
}

proc take_bits { bus { first 0 } { last -1 } } {
  global buses
  if { ![dict exists $buses $bus] } {
    error "pins.tcl: no port $bus"
  }
  if { $last < 0 } {
    set last [expr { [dict size [dict get $buses $bus]] - 1 }]
  }
  set names {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    if { ![dict exists $buses $bus $bit] } {
      error "pins.tcl: no bit $bit of $bus"
    }
    lappend names [dict get $buses $bus $bit]
    dict unset buses $bus $bit
  }
  if { [dict size [dict get $buses $bus]] == 0 } {
    dict unset buses $bus
  }
  return $names
}

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pin_length 0.5

# The centre lies between the inner tile columns.
set tile_master [[ord::get_db] findMaster edv_tile]
set tiles 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $tile_master } {
    incr tiles
  }
}
set west_columns [expr { $tiles / 4 + ($tiles % 4 > 0 ? 1 : 0) }]
set west_width [expr { $west_columns * [ord::dbu_to_microns [$tile_master getWidth]] \
  + ($west_columns - 1) * $::env(EDV_TILE_GAP) }]
set centre_west [expr { $::env(EDV_EDGE_X) + $west_width }]
set centre_east [expr { $centre_west + $::env(EDV_CENTRE_WIDTH) }]

foreach layer_name {M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] == "VERTICAL" } {
    set tracks($layer_name) [lmap x [$grid getGridX] { ord::dbu_to_microns $x }]
  } else {
    set tracks($layer_name) [lmap y [$grid getGridY] { ord::dbu_to_microns $y }]
  }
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

# Spreads the slots evenly from start to end along one edge, alternating
# between two layers. An empty slot leaves a gap.
proc place_edge { edge slots start end layers } {
  global tracks width die_width die_height pin_length
  set pitch [expr { ($end - $start) / ([llength $slots] - 1) }]
  set index 0
  foreach pin $slots {
    if { $pin != {} } {
      set layer [lindex $layers [expr { $index % 2 }]]
      set along [nearest_track $tracks($layer) [expr { $start + $index * $pitch }]]
      switch $edge {
        north { set location [list $along [expr { $die_height - $pin_length / 2 }]] }
        south { set location [list $along [expr { $pin_length / 2 }]] }
        west { set location [list [expr { $pin_length / 2 }] $along] }
      }
      if { $edge == "west" } {
        set size [list $pin_length $width($layer)]
      } else {
        set size [list $width($layer) $pin_length]
      }
      place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    }
    incr index
  }
  puts [format "Placed %d pins on the %s edge, %.3f um apart" [llength [lsearch -all -not $slots {}]] $edge $pitch]
}

# job stream: data bits west to east, handshake in the middle
set job_slots [concat [take_bits job_tdata 0 127] \
  [take_bits job_tvalid] [take_bits job_tlast] [take_bits job_tready] \
  [take_bits job_tdata 128 255]]
place_edge north $job_slots [expr { $centre_west + 4 }] [expr { $centre_east - 4 }] {M5 M7}

# result stream, the same order
set result_slots [concat [take_bits res_tdata 0 127] \
  [take_bits res_tvalid] [take_bits res_tlast] [take_bits res_tready] \
  [take_bits res_tdata 128 255]]
place_edge south $result_slots [expr { $centre_west + 4 }] [expr { $centre_east - 4 }] {M5 M7}

# West end, north to south: the scan chains of the north tile row, the
# cluster's own chains with the clocks and resets at the middle channel, then
# the chains of the south row. Tile t holds as many chains as the tile has
# scan inputs, starting at chain t times that. Quadrants 0 and 2 form the
# north row, and they are numbered as in macros.tcl.
set south_tiles {}
set first 0
for { set quadrant 0 } { $quadrant < 4 } { incr quadrant } {
  set size [expr { $tiles / 4 + ($quadrant < $tiles % 4 ? 1 : 0) }]
  for { set tile $first } { $tile < $first + $size } { incr tile } {
    if { $quadrant % 2 == 1 } {
      lappend south_tiles $tile
    }
  }
  incr first $size
}
set tile_chains 0
foreach mterm [$tile_master getMTerms] {
  if { [string match {scan_in*} [$mterm getName]] } {
    incr tile_chains
  }
}
set chain_count [dict size [dict get $buses scan_in]]
set own_first [expr { $tile_chains * $tiles }]

proc chain_pins { first last } {
  set names {}
  for { set chain $first } { $chain <= $last } { incr chain } {
    lappend names {*}[take_bits scan_in $chain $chain] {*}[take_bits scan_out $chain $chain]
  }
  return $names
}

set north_chains {}
set south_chains {}
for { set tile 0 } { $tile < $tiles } { incr tile } {
  set first [expr { $tile_chains * $tile }]
  set pins [chain_pins $first [expr { $first + $tile_chains - 1 }]]
  if { [lsearch -exact $south_tiles $tile] < 0 } {
    lappend north_chains {*}$pins
  } else {
    lappend south_chains {*}$pins
  }
}
set own_chains [chain_pins $own_first [expr { $chain_count - 1 }]]
set middle [expr { [llength $own_chains] / 2 }]
set west_slots [concat [lreverse $south_chains] \
  [lrange $own_chains 0 [expr { $middle - 1 }]] \
  {{}} [take_bits rst_n] [take_bits fabric_rst_n] {{}} [take_bits clk] {{}} \
  [take_bits fabric_clk] {{}} [take_bits scan_en] {{}} \
  [lrange $own_chains $middle end] $north_chains]
place_edge west $west_slots 2 [expr { $die_height - 2 }] {M6 M6}

if { [dict size $buses] > 0 } {
  error "pins.tcl: ports without a place: [dict keys $buses]"
}
