# Floorplan checks after the power grid

source $::env(EDV_ROOT)/flow/common/checks.tcl

check_supply_pins

# The cluster routes its buses over the tile on M6.
if { [strap_track_share M6] > 15.0 } {
  error "M6 straps take more than 15% of the M6 tracks"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Both modes' SDCs are read strictly against the swapped netlist.
set check_db $::env(OBJECTS_DIR)/constraint_check.odb
write_db $check_db
foreach mode { func shift } {
  set ::env(EDV_CHECK_DB) $check_db
  set ::env(EDV_CHECK_MODE) $mode
  exec $::env(OPENROAD_EXE) -exit -no_init -threads 1 $::env(EDV_ROOT)/flow/edv_tile/check_constraints.tcl >@ stdout 2>@ stderr
}
file delete $check_db
