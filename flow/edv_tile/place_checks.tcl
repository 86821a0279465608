# Placement checks and reports after detailed placement

source $::env(EDV_ROOT)/flow/common/checks.tcl

# Buffers from repair_design join the supply nets here.
global_connect
check_supply_pins
check_legal_placement

set check_db $::env(OBJECTS_DIR)/constraint_check.odb
write_db $check_db
foreach mode { func shift } {
  set ::env(EDV_CHECK_DB) $check_db
  set ::env(EDV_CHECK_MODE) $mode
  exec $::env(OPENROAD_EXE) -exit -no_init -threads 1 \
    $::env(EDV_ROOT)/flow/edv_tile/check_constraints.tcl >@ stdout 2>@ stderr
}
file delete $check_db

source $::env(EDV_ROOT)/flow/edv_tile/timing_report.tcl
write_timing_report $::env(REPORTS_DIR)/3_place_timing.rpt

save_image -resolution 0.1 $::env(REPORTS_DIR)/3_place.png
