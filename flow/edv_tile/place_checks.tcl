# Placement checks and reports after detailed placement

source $::env(EDV_ROOT)/flow/common/checks.tcl

# Buffers from repair_design join the supply nets here.
global_connect
check_supply_pins
check_legal_placement

check_constraints_by_mode $::env(EDV_ROOT)/flow/edv_tile/check_constraints.tcl { func shift }

source $::env(EDV_ROOT)/flow/edv_tile/timing_report.tcl
write_timing_report $::env(REPORTS_DIR)/3_place_timing.rpt

# placement picture without the supply nets
save_image -resolution 0.08 -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} $::env(REPORTS_DIR)/3_place.png
