# Placement checks: legal cells, macros where the floorplan put them, every
# supply pin on a supply net

source $::env(EDV_ROOT)/flow/common/checks.tcl
source $::env(EDV_ROOT)/flow/edv_cluster/checks.tcl

# Port buffers and repair_design's buffers come without supply connections.
global_connect

check_legal_placement
check_supply_pins
if { [check_macros] > 0 } {
  error "placement checks: macros moved"
}
