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

# A block output that its own RTL ties low, such as a tile's scan output
# before the tile's chains are stitched, has no timing arc into it. The port
# it drives is an endpoint that no path reaches: it is listed here, and
# counted as unconstrained again once the block's view has the arc.
proc arcless_drivers { pin } {
  set found {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while { [$edges has_next] } {
    set driver [[$edges next] from_pin]
    set arcs [[lindex [$driver vertices] 0] in_edge_iterator]
    if { ![$arcs has_next] && ![$driver is_top_level_port] && [$driver instance] != "NULL" &&
         [[[sta::sta_to_db_inst [$driver instance]] getMaster] isBlock] } {
      lappend found [get_full_name $driver]
    }
    $arcs finish
  }
  $edges finish
  return $found
}

set unconstrained {}
set arcless {}
foreach problem [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $problem 1 end] {
    set pin [sta::find_pin $name]
    if { $pin != "NULL" && [llength [arcless_drivers $pin]] > 0 } {
      lappend arcless $name
    } else {
      lappend unconstrained $name
    }
  }
}
puts "$mode: [llength $arcless] endpoints driven only by block pins without timing arcs:\
  [lrange $arcless 0 4] ..."
foreach name [lrange $unconstrained 0 20] {
  puts "check: $mode: unconstrained endpoint $name"
}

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

if { [llength $unconstrained] > 0 || [llength $errors] > 0 } {
  error "$mode constraints: [llength $unconstrained] unconstrained endpoints,\
    [llength $errors] kinds of unclocked paths"
}
puts "$mode constraints: every name matched, every endpoint constrained"
