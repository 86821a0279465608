# Tile abstract for the cluster, one corner's Liberty view a session and the LEF

set corner $::env(EDV_ABSTRACT_CORNER)
set lib_variable [dict get {slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES} $corner]
set out_dir $::env(WORK_HOME)/abstract
file mkdir $out_dir

source $::env(PLATFORM_TCL)
foreach lib $::env($lib_variable) {
  read_liberty $lib
}

# newest saved stage
foreach stem { 6_final 5_route 4_cts 3_place } {
  set db_file $::env(RESULTS_DIR)/$stem.odb
  if { [file exists $db_file] } {
    break
  }
}
if { ![file exists $db_file] } {
  error "no placed database in $::env(RESULTS_DIR)"
}
puts "Abstract of $db_file, corner $corner"
read_db $db_file
source $::env(SET_RC_TCL)

# write_timing_model adds the driving cell of the clock port to every arc,
# so the views are written from the functional SDC without driving cells.
# The scan enable's case analysis is left out too, because a pin held by case
# analysis gets no arc in the view. The views then carry scan_en's setup and
# hold arcs for the cluster's shift mode, while the cluster's func mode holds
# the pin at 0 by its own case analysis.
set sdc_in [open $::env(EDV_TILE_SDC)]
set sdc_file $out_dir/edv_tile_abstract.sdc
set sdc_out [open $sdc_file w]
set case_lines 0
foreach line [split [read $sdc_in] "\n"] {
  if { [string match "set_case_analysis *scan_en*" $line] } {
    incr case_lines
  } elseif { ![string match "set_driving_cell *" $line] } {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
if { $case_lines != 1 } {
  error "abstract: expected one case analysis on scan_en in $::env(EDV_TILE_SDC), found $case_lines"
}
read_sdc $sdc_file

set spef_file $::env(RESULTS_DIR)/$stem.spef
if { [file exists $spef_file] } {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}
if { $stem != "3_place" } {
  set_propagated_clock [all_clocks]
}
set lib_file $out_dir/edv_tile_$corner.lib
write_timing_model -library_name edv_tile_$corner -cell_name edv_tile $lib_file

# scan_en must have its setup and hold arcs
set lib [open $lib_file]
set lib_text [read $lib]
close $lib
if { ![regexp {pin\("scan_en"\) \{[^\}]*timing\(\) \{\s*related_pin : "clk";\s*timing_type : hold_rising} $lib_text] \
  || ![regexp {pin\("scan_en"\) \{[^\}]*\}[^\}]*\}[^\}]*\}\s*timing\(\) \{\s*related_pin : "clk";\s*timing_type : setup_rising} $lib_text] } {
  error "abstract: no setup and hold arcs on scan_en in $lib_file"
}

if { $corner != "slow" } {
  exit
}

# The cluster routes over the tile on M6 and M7. The signal layers are
# blocked over the whole die. M6 carries only the supply straps, which the
# VDD and VSS pins already give, so M6 gets no obstruction. Global routing
# merges a macro's obstructions on a layer, and with the straps as M6
# obstructions it took all M7 capacity in the gcell rows of the straps, so
# that no wire could reach M6 between them (runs/cluster-grt-2.rst).
set lef_file $out_dir/edv_tile.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set block [ord::get_db_block]
set die [$block getDieArea]
set die_rect [format "%.3f %.3f %.3f %.3f" \
  [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set signal_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] == "ROUTING" } {
    lappend signal_layers [$layer getName]
  }
  if { [$layer getName] == $::env(MAX_ROUTING_LAYER) } {
    break
  }
}

set lef [open $lef_file]
set lines [split [read $lef] "\n"]
close $lef
set obs_start [lsearch -exact $lines "  OBS"]
set obs_end [lsearch -start $obs_start -exact $lines "  END"]
set kept {}
set layer ""
foreach line [lrange $lines [expr { $obs_start + 1 }] [expr { $obs_end - 1 }]] {
  if { [regexp {^\s*LAYER (\S+) ;} $line -> layer] } {
    continue
  }
  if { $layer ni $signal_layers && $layer != "M6" } {
    dict lappend kept $layer $line
  }
}
set obs [list "  OBS"]
dict for {layer rects} $kept {
  lappend obs "    LAYER $layer ;" {*}$rects
}
foreach layer $signal_layers {
  lappend obs "    LAYER $layer ;" "     RECT  $die_rect ;"
}
set lines [concat [lrange $lines 0 $obs_start-1] $obs [lrange $lines $obs_end end]]
set lef [open $lef_file w]
puts -nonewline $lef [join $lines "\n"]
close $lef

# Every M6 shape of the tile must be a supply pin shape, since M6 has no
# obstruction.
set supply_m6 0
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M6" } {
        incr supply_m6
      }
    }
  }
}
set pin_m6 0
set pin_layer ""
foreach line $lines {
  if { [regexp {^\s*PIN (\S+)} $line -> pin] } {
    set in_pin $pin
  }
  if { [regexp {^\s*LAYER (\S+) ;} $line -> layer] } {
    set pin_layer $layer
  }
  if { [info exists in_pin] && $in_pin in {VDD VSS} && $pin_layer == "M6" && [string match "*RECT*" $line] } {
    incr pin_m6
  }
  if { [regexp {^\s*END (\S+)} $line -> name] && [info exists in_pin] && $name == $in_pin } {
    unset in_pin
  }
}
# Signal wires stay below M6, so the LEF needs no M6 obstruction for them.
if { "M6" in $signal_layers } {
  error "abstract: signal routing reaches M6 ($::env(MAX_ROUTING_LAYER)), which the LEF would not block"
}
if { $pin_m6 < $supply_m6 } {
  error "abstract: $supply_m6 M6 supply straps but only $pin_m6 M6 supply pin shapes"
}
puts "LEF in $lef_file: $signal_layers blocked, M6 open but for $pin_m6 supply pin shapes"
