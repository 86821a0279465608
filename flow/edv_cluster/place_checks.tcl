# Placement checks: legal cells, macros where the floorplan put them, every
# supply pin on the grid

source $::env(EDV_ROOT)/flow/edv_cluster/checks.tcl

set failures [check_macros]
incr failures [check_supply_pins]

set violations [check_placement -verbose]
if { $violations > 0 } {
  puts "check: $violations placement violations"
  incr failures
}

if { $failures > 0 } {
  error "placement checks: $failures failures"
}
puts "placement checks: clean"
