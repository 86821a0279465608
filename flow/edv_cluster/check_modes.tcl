# One mode's constraints on a saved database: every name in the SDC must
# match something, and no endpoint may be left unconstrained.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(EDV_ROOT)/flow/common/checks.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(EDV_CHECK_ODB)

set mode $::env(EDV_CHECK_MODE)
set sdc $::env(EDV_ROOT)/constraints/edv_cluster_$mode.sdc
if { [env_var_exists_and_non_empty EDV_CHECK_SDC] } {
  set sdc $::env(EDV_CHECK_SDC)
}

read_sdc_strict $sdc
check_endpoints $mode

# Registers without a clock or with two, and loops. Inputs without a delay
# are only listed, since the asynchronous resets have none by design.
set errors [sta::check_timing_cmd 0 0 1 1 0 1 0]
foreach problem $errors {
  puts "check: $mode: [lindex $problem 0]"
  foreach object [lrange $problem 1 20] {
    puts "check:   $object"
  }
}
foreach problem [sta::check_timing_cmd 1 0 0 0 0 0 0] {
  puts "$mode: [lindex $problem 0] [lrange $problem 1 end]"
}

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

if { [llength $errors] > 0 } {
  error "$mode constraints: [llength $errors] kinds of unclocked paths"
}
