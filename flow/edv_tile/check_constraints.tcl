# Constraint checks on a saved database, one mode a session

source $::env(EDV_ROOT)/flow/common/checks.tcl
source $::env(PLATFORM_TCL)

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(EDV_CHECK_DB)

set mode $::env(EDV_CHECK_MODE)
read_sdc_strict $::env(EDV_ROOT)/constraints/edv_tile_$mode.sdc
check_endpoints $mode
