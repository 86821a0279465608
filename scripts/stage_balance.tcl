# Stage balance of the tile ring, setup at SS
# Run from the repository root: EDV_ODB=F EDV_SPEF=F openroad -exit scripts/stage_balance.tcl

set limit 120.0
set results build/edv_tile/results/asap7/edv_tile/base
set odb_file [expr { [info exists ::env(EDV_ODB)] ? $::env(EDV_ODB) : "$results/6_final.odb" }]
set sdc_file [expr { [info exists ::env(EDV_SDC)] ? $::env(EDV_SDC) : "constraints/edv_tile_func.sdc" }]
set spef_file [expr { [info exists ::env(EDV_SPEF)] ? $::env(EDV_SPEF) : "" }]
set bad_input [expr { [info exists ::env(EDV_BAD_INPUT)] && $::env(EDV_BAD_INPUT) == 1 }]

foreach file [concat $odb_file $sdc_file $spef_file] {
  if { ![file readable $file] } {
    error "cannot read $file"
  }
}

# slow corner
suppress_message STA 1212
suppress_message ORD 2056
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib* \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*]]
if { [llength $libs] != 11 } {
  error "expected 11 SS libraries in $lib_dir, found [llength $libs]"
}
foreach lib $libs {
  read_liberty $lib
}

read_db $odb_file
source $flow_home/platforms/asap7/setRC.tcl

# The SDC takes its port budgets from the mean clock arrival once a tree
# exists, so the tree is announced before the SDC is read.
set tree_buffers [llength [get_cells -quiet clkbuf_*]]
set clock_tree_built [expr { $tree_buffers > 0 }]
read_sdc $sdc_file
if { $clock_tree_built } {
  set_propagated_clock [all_clocks]
}

if { $spef_file != "" } {
  read_spef $spef_file

  # A SPEF from another netlist leaves most drivers bare, so more than 1% of
  # the nets without parasitics stops the run. Drivers without a load (the
  # tree's dummy loads, unused clone outputs) have no wire to extract.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> listed partial] } {
    error "cannot read the parasitic annotation report:\n$annotation"
  }
  set block [ord::get_db_block]
  set bare 0
  set unloaded 0
  set section unannotated
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if { [string match "Found *" $name] } {
      if { [string match "*partially*" $name] } {
        set section partial
      }
      continue
    }
    if { $name == "" || $section != "unannotated" } {
      continue
    }
    set split_at [string last / $name]
    set inst [$block findInst [string range $name 0 [expr { $split_at - 1 }]]]
    if { $inst == "NULL" } {
      error "cannot find the driver $name of the annotation report"
    }
    set net [[$inst findITerm [string range $name [expr { $split_at + 1 }] end]] getNet]
    set loads 0
    if { $net != "NULL" } {
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      incr loads [llength [$net getBTerms]]
    }
    if { $loads == 0 } {
      incr unloaded
    } else {
      incr bare
    }
  }
  if { $bare + $unloaded != $listed } {
    error "read $bare + $unloaded unannotated drivers of the $listed listed"
  }
  set nets [llength [$block getNets]]
  if { $bare + $partial > 0.01 * $nets } {
    error "$spef_file leaves $bare drivers unannotated and $partial partially annotated of $nets nets"
  }
  set parasitics "SPEF $spef_file, $bare drivers unannotated ($unloaded more without a load), $partial partially"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate, not extracted"
}

# stage endpoints
# Stage registers are named s<stage>_<signal>, and stage k's logic ends in them.
set endpoints {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if { [get_property $pin lib_pin_name] != "D" } {
    continue
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  if { [regexp {(?:^|[./])s([0-7])_} $inst -> stage] } {
    dict lappend endpoints $stage $pin
  }
}
foreach stage { 0 1 2 3 4 5 6 7 } {
  if { ![dict exists $endpoints $stage] } {
    error "no register endpoints found for stage $stage"
  }
}

# A path end lives only until the next search, so its figures are taken at once.
proc worst_paths { endpoints } {
  set worst {}
  foreach stage [lsort -integer [dict keys $endpoints]] {
    set paths [find_timing_paths -to [dict get $endpoints $stage] -path_delay max \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      error "stage $stage: no constrained setup path"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if { ![string is double -strict $slack] } {
      error "stage $stage: unreadable slack '$slack'"
    }

    # logic cells between the two registers
    set ends [list [get_property $path startpoint] [get_property $path endpoint]]
    set registers [lsort -unique [get_cells -of_objects $ends]]
    set cells {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if { $cell != "" && $cell ni $registers } {
        lappend cells [get_full_name $cell]
      }
    }
    dict set worst $stage [list $slack [get_full_name [lindex $ends 1]] \
      [llength [lsort -unique $cells]]]
  }
  return $worst
}

set worst [worst_paths $endpoints]

if { $bad_input } {
  # A bad input for the check itself: the best stage's worst endpoint is
  # required 400 ps earlier, so the run must fail.
  set best_stage 0
  set best_slack -1e30
  dict for {stage figures} $worst {
    if { [lindex $figures 0] > $best_slack } {
      set best_slack [lindex $figures 0]
      set best_stage $stage
    }
  }
  set pin [get_pins [lindex [dict get $worst $best_stage] 1]]
  set period [get_property [get_clocks clk] period]
  set_max_delay [expr { $period - 400 }] -to $pin
  puts "Bad input: [get_full_name $pin] (stage $best_stage) required 400 ps earlier"
  set worst [worst_paths $endpoints]
}

# table
set slacks {}
dict for {stage figures} $worst {
  lappend slacks [lindex $figures 0]
}
set worst_slack [tcl::mathfunc::min {*}$slacks]
set spread [expr { [tcl::mathfunc::max {*}$slacks] - $worst_slack }]

set lines {}
lappend lines "Stage balance, setup at SS (0.63 V, 100 C)"
lappend lines "database    $odb_file"
lappend lines "parasitics  $parasitics"
lappend lines "clocks      [expr { $clock_tree_built ? "propagated ($tree_buffers tree buffers)" : "ideal, no clock tree" }]"
lappend lines ""
lappend lines [format "%-6s %9s %11s %11s %6s  %s" stage endpoints "slack (ps)" "from worst" cells endpoint]
dict for {stage figures} $worst {
  lassign $figures slack endpoint cells
  lappend lines [format "%-6s %9d %11.1f %11.1f %6d  %s" $stage [llength [dict get $endpoints $stage]] \
    $slack [expr { $slack - $worst_slack }] $cells $endpoint]
}
lappend lines ""
set verdict [expr { $spread <= $limit ? "PASS" : "FAIL" }]
lappend lines [format "spread %.1f ps, limit %.0f ps: %s" $spread $limit $verdict]

puts "\n[join $lines \n]"
if { [info exists ::env(EDV_REPORT)] } {
  set report [open $::env(EDV_REPORT) w]
  puts $report [join $lines \n]
  close $report
}
if { $verdict != "PASS" } {
  exit 1
}
