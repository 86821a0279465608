# Cluster abstract for chip integration, one corner's Liberty view a session

set corner $::env(EDV_HANDOFF_CORNER)
set lib_variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
set db_file $::env(EDV_HANDOFF_ODB)
set spef_file [file rootname $db_file].spef
set out_dir $::env(EDV_HANDOFF)
foreach input [list $db_file $spef_file $::env(EDV_CLUSTER_SDC)] {
  if { ![file readable $input] } {
    error "cannot read $input"
  }
}

source $::env(PLATFORM_TCL)
foreach lib $::env($lib_variable) {
  read_liberty $lib
}
puts "Abstract of $db_file, corner $corner"
read_db $db_file

# write_timing_model adds the driving cell of the clock port to every arc,
# so the views are written from the functional SDC without driving cells.
# The scan enable's case analysis is left out too, because a pin held by case
# analysis gets no arc in the view. The views then carry scan_en's setup and
# hold arcs for shift, and a func mode above holds it at 0 by its own case
# analysis.
set sdc_in [open $::env(EDV_CLUSTER_SDC)]
set sdc_file $::env(LOG_DIR)/edv_cluster_abstract_$corner.sdc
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
  error "abstract: expected one case analysis on scan_en in $::env(EDV_CLUSTER_SDC), found $case_lines"
}
read_sdc $sdc_file

read_spef $spef_file
set_propagated_clock [all_clocks]
write_timing_model -library_name edv_cluster_$corner -cell_name edv_cluster $out_dir/edv_cluster_$corner.lib

if { $corner != "slow" } {
  exit
}

# The cluster carries its supply mesh on M8 and M9, so every layer is
# blocked and only the pins are open.
write_abstract_lef -bloat_occupied_layers $out_dir/edv_cluster.lef
