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
check_constraints_by_mode $::env(EDV_ROOT)/flow/edv_tile/check_constraints.tcl { func shift }
