# Floorplan checks: macros legal and apart, tile channels, every supply pin on the grid

source $::env(EDV_ROOT)/flow/common/checks.tcl
source $::env(EDV_ROOT)/flow/edv_cluster/checks.tcl

# The M6 obstructions over the tiles only served pdngen.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] == "M6" } {
    odb::dbObstruction_destroy $obstruction
  }
}

check_supply_pins

set failures [check_macros]
incr failures [check_channels]
incr failures [check_macro_supply]

foreach net {VDD VSS} {
  if { ![check_power_grid -net $net -floorplanning] } {
    puts "check: the $net grid is not connected"
    incr failures
  }
}

if { $failures > 0 } {
  error "floorplan checks: $failures failures"
}
puts "floorplan checks: clean"
