# Cluster outline from the tile's own size

set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster edv_tile]
if { $tile_master == "NULL" } {
  error "outline.tcl: no master edv_tile, so the tile abstract was not read"
}

set tiles 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $tile_master } {
    incr tiles
  }
}
if { $tiles == 0 } {
  error "outline.tcl: no instance of edv_tile"
}

# Quadrants west-north, west-south, east-north and east-south take TILES / 4
# tiles each, and the first TILES % 4 of them one more, so the west side is
# as wide as the first quadrant and the east side as the third.
set west_columns [expr { $tiles / 4 + ($tiles % 4 > 0 ? 1 : 0) }]
set east_columns [expr { $tiles / 4 + ($tiles % 4 > 2 ? 1 : 0) }]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

set gap $::env(EDV_TILE_GAP)
set channel $::env(EDV_MIDDLE_CHANNEL)
set centre $::env(EDV_CENTRE_WIDTH)
set edge_x $::env(EDV_EDGE_X)
set edge_y $::env(EDV_EDGE_Y)

set west_width [expr { $west_columns * $tile_width + ($west_columns - 1) * $gap }]
set east_width [expr { $east_columns * $tile_width + ($east_columns - 1) * $gap }]
set die_width [expr { 2 * $edge_x + $west_width + $centre + $east_width }]
set die_height [expr { 2 * $edge_y + 2 * $tile_height + $channel }]

# Rows start a few sites in from the die so that the west pins have buffers
# next to them. In y the tile rows sit flush with the core.
set core_x 0.864
set core_y $edge_y

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
  [expr { $die_width - $core_x }] [expr { $die_height - $core_y }]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Cluster outline: %d tiles of %.3f x %.3f um, %d columns west and %d east, die %.3f x %.3f um (%.1f:1)" \
  $tiles $tile_width $tile_height $west_columns $east_columns $die_width $die_height \
  [expr { $die_width / $die_height }]]
