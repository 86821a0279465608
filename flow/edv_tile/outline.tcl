# Tile outline from the synthesized cell area

source $::env(EDV_ROOT)/flow/common/scan_flops.tcl

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set cell_area [expr { $cell_area + [master_area [$inst getMaster]] }]
}

# The scan swap comes after the floorplan, so its growth is counted here.
set growth [scan_swap_growth]
set utilization [expr { $::env(EDV_TILE_UTILIZATION) / 100.0 }]
set core_area [expr { ($cell_area + $growth) / $utilization }]

# Rows come in pairs, so a tile mirrored in the south row of the cluster has
# the same rails at its edges. The width is a whole number of 0.432 um steps,
# which holds the site (0.054) and the M3 and M5 track pitches (0.036, 0.048).
set row_pair 0.54
set step 0.432
set core_height [expr { round(sqrt($core_area) / $row_pair) * $row_pair }]
set core_width [expr { ceil($core_area / $core_height / $step) * $step }]

# margins of four rows at the top and bottom and two steps at the sides
set margin_y 1.08
set margin_x 0.864
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Tile outline: cells %.1f um2, scan growth %.1f um2, core %.2f x %.2f um, die %.3f x %.3f um" \
  $cell_area $growth $core_width $core_height $die_width $die_height]
