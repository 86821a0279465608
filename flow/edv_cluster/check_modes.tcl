# One mode's constraints on a saved database: every name in the SDC must
# match something, and no endpoint may be left unconstrained.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(EDV_CHECK_ODB)

set mode $::env(EDV_CHECK_MODE)
set sdc $::env(EDV_ROOT)/constraints/edv_cluster_$mode.sdc
if { [env_var_exists_and_non_empty EDV_CHECK_SDC] } {
  set sdc $::env(EDV_CHECK_SDC)
}

# OpenSTA only warns when a name matches nothing, so while the SDC is read
# each object query also looks up every pattern on its own and counts those
# that find nothing.
set unmatched 0
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename $command strict_$command
  proc $command { args } [string map [list COMMAND $command] {
    set found [uplevel 1 [list strict_COMMAND {*}$args]]
    set flags {}
    set patterns {}
    set takes_value 0
    foreach arg $args {
      if { $takes_value } {
        set takes_value 0
      } elseif { [lsearch -exact {-of_objects -filter -hsc} $arg] >= 0 } {
        set takes_value 1
        lappend patterns {}
      } elseif { [string index $arg 0] == "-" } {
        lappend flags $arg
      } else {
        lappend patterns {*}$arg
      }
    }
    if { [lsearch -exact $flags -quiet] < 0 } {
      foreach pattern $patterns {
        if { $pattern == {} } {
          set hits $found
        } else {
          set hits [uplevel 1 [list strict_COMMAND {*}$flags -quiet $pattern]]
        }
        if { [llength $hits] == 0 } {
          puts "check: COMMAND $args: $pattern matches nothing"
          incr ::unmatched
        }
      }
    }
    return $found
  }]
}
read_sdc $sdc
foreach command $queries {
  rename $command {}
  rename strict_$command $command
}

# Unconstrained endpoints, registers without a clock or with two, and loops.
# Inputs without a delay are only listed, since the asynchronous resets have
# none by design.
set errors [sta::check_timing_cmd 0 0 1 1 1 1 0]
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

puts "check: $mode mode, $unmatched unmatched names, [llength $errors] kinds of unconstrained paths"
if { $unmatched > 0 || [llength $errors] > 0 } {
  error "$mode constraints: $unmatched unmatched names, [llength $errors] kinds of unconstrained paths"
}
