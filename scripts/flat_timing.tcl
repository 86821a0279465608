# Flat timing of edv_cluster with every edv_tile instance, against each level alone

# sta reads this file command by command as it runs, so editing it during a
# run breaks that run.

set root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

proc flow_setting { config name } {
  set stream [open $config]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if { [regexp [format {^\s*(?:export\s+)?%s\s*[:?]?=\s*(\S+)} $name] $line -> value] } {
      return $value
    }
  }
  return ""
}

proc need_file { file_name } {
  if { ![file isfile $file_name] || [file size $file_name] == 0 } {
    error "missing or empty file: $file_name"
  }
  return $file_name
}

# libraries, as in flow/edv_cluster/config.mk
proc cell_libraries { corner } {
  set pvt [dict get {slow SS fast FF} $corner]
  set files {}
  foreach flavour {LVT SLVT} {
    foreach stem [list AO_${flavour}_${pvt}_nldm_211120.lib.gz INVBUF_${flavour}_${pvt}_nldm_220122.lib.gz \
                    OA_${flavour}_${pvt}_nldm_211120.lib.gz SIMPLE_${flavour}_${pvt}_nldm_211120.lib.gz \
                    SEQ_${flavour}_${pvt}_nldm_220123.lib] {
      lappend files $::lib_dir/asap7sc7p5t_$stem
    }
  }
  lappend files $::lib_dir/asap7sc7p5t_INVBUF_RVT_${pvt}_nldm_220122.lib.gz
  return $files
}

proc sram_libraries { } {
  return [list $::lib_dir/fakeram_256x128.lib $::lib_dir/fakeram7_64x256.lib]
}

set run [setting FLAT_RUN flat]
set corner [setting FLAT_CORNER slow]
if { $corner ni {slow fast} } {
  error "FLAT_CORNER must be slow or fast, not $corner"
}
set placed_dir [setting FLAT_PLACED_DIR $root/build/flat/placed]

# placed netlists and placement parasitics
# Runs in openroad, one level a session. The databases are copies, because the
# flow rewrites its results while this script reads them.
if { $run in {export-tile export-cluster} } {
  set level [dict get {export-tile edv_tile export-cluster edv_cluster} $run]
  file mkdir $placed_dir/abstract
  set export_stage [setting FLAT_EXPORT_STAGE 3_place]
  file copy -force [need_file $root/build/$level/results/asap7/$level/base/$export_stage.odb] $placed_dir/$level.odb
  if { $level == "edv_tile" } {
    foreach view {slow fast} {
      file copy -force [need_file $root/build/edv_tile/abstract/edv_tile_$view.lib] $placed_dir/abstract
    }
  }
  set libraries [cell_libraries slow]
  if { $level == "edv_cluster" } {
    lappend libraries $placed_dir/abstract/edv_tile_slow.lib {*}[sram_libraries]
  }
  foreach lib $libraries {
    read_liberty [need_file $lib]
  }
  read_db [need_file $placed_dir/$level.odb]
  read_sdc $root/constraints/${level}_func.sdc
  source $platform_dir/setRC.tcl

  # Physical-only masters are left out, as ORFS does for 6_final.v.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          set signal 1
        }
      }
      set type [$master getType]
      if { $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]
           || (!$signal && [get_lib_cells -quiet */[$master getName]] == {}) } {
        lappend physical [$master getName]
      }
    }
  }
  puts "left out of the netlist: $physical"
  # After the tree the clock nets get parasitics too, on the layer that the
  # level's flow estimates them on.
  if { $export_stage != "3_place" } {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer [dict get {edv_tile M5 edv_cluster M7} $level]
  }
  write_verilog -remove_cells $physical $placed_dir/$level.v
  estimate_parasitics -placement -spef_file $placed_dir/$level.spef
  puts "wrote $placed_dir/$level.v and $placed_dir/$level.spef"
  exit
}

# The remaining runs are sta sessions, one corner each: the tile alone, the
# cluster on the tile's Liberty view, and the flat netlist. With several
# corners loaded in one session the figures mix.
if { $run ni {tile cluster flat} } {
  error "FLAT_RUN must be export-tile, export-cluster, tile, cluster or flat, not $run"
}
set start_time [clock seconds]
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc step { name } {
  puts [format "%5d s  %s" [expr { [clock seconds] - $::start_time }] $name]
}

# verdict, report and summary
proc finish { } {
  global lines failures summary out_dir run corner label start_time
  set status /proc/self/status
  set memory ""
  if { [file readable $status] } {
    set stream [open $status]
    regexp {VmHWM:\s+(\d+) kB} [read $stream] -> memory
    close $stream
  }
  lappend lines "" [format "run time %d s, peak memory %.1f GB" [expr { [clock seconds] - $start_time }] \
                      [expr { $memory == "" ? 0 : $memory / 1048576.0 }]]
  foreach failure $failures {
    lappend lines "FAIL: $failure"
  }
  set verdict [expr { [llength $failures] ? "FAIL" : "PASS" }]
  if { $run == "flat" } {
    lappend lines "FLAT TIMING $corner: $verdict ($label figures)"
  } else {
    lappend lines "LEVEL RUN $run $corner: $verdict on its inputs; its slack is judged in its own flow ($label figures)"
  }
  set stream [open $out_dir/$run.rpt w]
  puts $stream [join $lines "\n"]
  close $stream
  dict set summary failures $failures
  set stream [open $out_dir/$run.summary w]
  puts $stream $summary
  close $stream
  puts [join $lines "\n"]
  exit [expr { [llength $failures] ? 1 : 0 }]
}

# inputs
# Placed netlists and their placement parasitics stand in for the final
# views until those exist. Their figures are estimates and say so.
set estimate [expr { [setting FLAT_ESTIMATE 0] != 0 }]
# Bad inputs: spef leaves the last tile instance without its SPEF, and search
# drops what the searches of that instance find. Both runs must fail.
set bad_input [setting FLAT_BAD_INPUT none]
if { $bad_input ni {none spef search} } {
  error "FLAT_BAD_INPUT must be spef or search, not $bad_input"
}
if { $estimate } {
  set tile_defaults [list $placed_dir/edv_tile.v $placed_dir/edv_tile.spef $placed_dir/abstract]
  set cluster_defaults [list $placed_dir/edv_cluster.v $placed_dir/edv_cluster.spef]
  set stage placed
} else {
  set tile_results $root/build/edv_tile/results/asap7/edv_tile/base
  set cluster_results $root/build/edv_cluster/results/asap7/edv_cluster/base
  set tile_defaults [list $tile_results/6_final.v $tile_results/6_final.spef $root/build/edv_tile/abstract]
  set cluster_defaults [list $cluster_results/6_final.v $cluster_results/6_final.spef]
  set stage final
}
set tile_netlist [setting FLAT_TILE_NETLIST [lindex $tile_defaults 0]]
set tile_spef [setting FLAT_TILE_SPEF [lindex $tile_defaults 1]]
set tile_liberty [setting FLAT_TILE_LIBERTY [lindex $tile_defaults 2]/edv_tile_$corner.lib]
set cluster_netlist [setting FLAT_CLUSTER_NETLIST [lindex $cluster_defaults 0]]
set cluster_spef [setting FLAT_CLUSTER_SPEF [lindex $cluster_defaults 1]]
set clocks [setting FLAT_CLOCKS [expr { $estimate ? "ideal" : "propagated" }]]
set level_dir [setting FLAT_OUT $root/build/flat/$stage/$corner]
set out_dir $level_dir
if { $bad_input != "none" } {
  set out_dir $level_dir/[dict get {spef bad_input search bad_search} $bad_input]
}
file mkdir $out_dir

# Without parasitics only the pin loads are timed, which is allowed for
# estimates only.
foreach spef [list $tile_spef $cluster_spef] {
  if { $spef == "none" && !$estimate } {
    error "running without SPEF needs FLAT_ESTIMATE=1"
  }
}
if { $clocks ni {ideal propagated} } {
  error "FLAT_CLOCKS must be ideal or propagated, not $clocks"
}
set label [expr { $estimate ? "ESTIMATE" : "final" }]
set inputs {}
switch $run {
  tile {
    set top edv_tile
    dict set inputs tile_netlist $tile_netlist
    dict set inputs tile_spef $tile_spef
  }
  cluster {
    set top edv_cluster
    dict set inputs cluster_netlist $cluster_netlist
    dict set inputs cluster_spef $cluster_spef
    dict set inputs tile_liberty $tile_liberty
  }
  flat {
    set top edv_cluster
    dict set inputs cluster_netlist $cluster_netlist
    dict set inputs tile_netlist $tile_netlist
    dict set inputs cluster_spef $cluster_spef
    dict set inputs tile_spef $tile_spef
  }
}
set sdc_file $root/constraints/${top}_func.sdc
dict set inputs [expr { $top == "edv_tile" ? "tile_sdc" : "cluster_sdc" }] $sdc_file
set stamps {}
dict for {name file_name} $inputs {
  if { $file_name != "none" } {
    need_file $file_name
    dict set stamps $name [list [file normalize $file_name] [file mtime $file_name] [file size $file_name]]
  } else {
    dict set stamps $name none
  }
}
puts "$run at $corner, $label figures, $clocks clocks"
dict for {name stamp} $stamps {
  puts [format "  %-16s %s" $name [lindex $stamp 0]]
}

# libraries
step libraries
set libraries [cell_libraries $corner]
if { $run != "tile" } {
  lappend libraries {*}[sram_libraries]
}
if { $run == "cluster" } {
  lappend libraries $tile_liberty
}
foreach lib $libraries {
  read_liberty [need_file $lib]
}

# netlists
# In the flat run the tile module comes from its own netlist, so every tile
# instance is a hierarchy of cells and no Liberty view of the tile is read.
step netlists
if { $run != "tile" } {
  read_verilog $cluster_netlist
}
if { $run != "cluster" } {
  read_verilog $tile_netlist
}
link_design $top

# A cell with no library view is linked as a black box, which times nothing.
set unlinked {}
set leaf_count 0
set leaves [sta::leaf_instance_iterator]
while { [$leaves has_next] } {
  set inst [$leaves next]
  incr leaf_count
  if { [$inst liberty_cell] == "NULL" } {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
$leaves finish
puts "leaf instances: $leaf_count"
if { [llength $unlinked] > 0 } {
  fail "[llength $unlinked] instances without a library cell: [lrange $unlinked 0 9]"
}

set tiles {}
if { $run != "tile" } {
  foreach inst [get_cells -filter "ref_name == edv_tile" *] {
    lappend tiles [get_full_name $inst]
  }
  set tiles [lsort -dictionary $tiles]
  if { [llength $tiles] == 0 } {
    fail "no edv_tile instance in $cluster_netlist"
  }
  foreach tile $tiles {
    set leaf [[sta::find_instance $tile] is_leaf]
    if { $run == "flat" && $leaf } {
      fail "$tile is a leaf cell, so the tile's Liberty view was read"
    }
    if { $run == "cluster" && !$leaf } {
      fail "$tile is not linked to the tile's Liberty view"
    }
  }
  puts "tile instances: [llength $tiles]"
}

proc tile_of { name } {
  set head [lindex [split $name /] 0]
  if { [lsearch -exact -sorted -dictionary $::tiles $head] >= 0 } {
    return $head
  }
  return ""
}

# parasitics
# The cluster's SPEF is read first. A net that is read at the top replaces
# the parasitics its net already has, and the tile's port nets are joined to
# the cluster's net at the tile pin, so reading the top last would drop them.
step parasitics
set spef_reads {}
if { $run != "tile" && $cluster_spef != "none" } {
  lappend spef_reads [list "" $cluster_spef]
}
if { $run == "tile" && $tile_spef != "none" } {
  lappend spef_reads [list "" $tile_spef]
}
if { $run == "flat" && $tile_spef != "none" } {
  set spef_tiles $tiles
  if { $bad_input == "spef" } {
    set spef_tiles [lrange $tiles 0 end-1]
    puts "bad input: no SPEF for [lindex $tiles end]"
  }
  foreach tile $spef_tiles {
    lappend spef_reads [list $tile $tile_spef]
  }
}
foreach spef_read $spef_reads {
  lassign $spef_read path spef
  if { $path == "" } {
    set read_ok [read_spef $spef]
  } else {
    set read_ok [read_spef -path $path $spef]
  }
  if { !$read_ok } {
    fail "read_spef [expr { $path == "" ? "" : "-path $path " }]$spef failed"
  }
}

# constraints
# The SDC's port budgets count from the mean clock arrival at the cluster's
# own registers, as in the cluster's sign-off, where the tiles and SRAMs are
# macros. sdc.tcl measures every register clock pin that all_registers gives,
# so while the SDC is read those inside a tile or on a macro are left out.
step constraints
if { $clocks == "propagated" } {
  set clock_tree_built 1
}
rename sta::all_registers sta::all_registers_every
proc sta::all_registers { args } {
  set found [sta::all_registers_every {*}$args]
  if { "-clock_pins" ni $args } {
    return $found
  }
  set kept {}
  foreach pin $found {
    set cell [get_property [$pin instance] ref_name]
    if { [tile_of [get_full_name $pin]] == "" && $cell != "edv_tile" && ![string match fakeram* $cell] } {
      lappend kept $pin
    }
  }
  return $kept
}
read_sdc $sdc_file
rename sta::all_registers {}
rename sta::all_registers_every sta::all_registers
if { $clocks == "propagated" } {
  set_propagated_clock [all_clocks]
}
set references {}
if { [array exists ::clock_arrival::chosen] } {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lappend references "  port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
    puts [lindex $references end]
  }
}

# An endpoint that only constants reach, such as a scan output before the
# tile's chains are stitched, has no path to time. It is counted apart.
proc only_constants { pin } {
  set pending [list $pin]
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending current]
    if { [dict exists $seen $current] } {
      continue
    }
    dict set seen $current 1
    if { [dict size $seen] > 1000 } {
      return 0
    }
    set fanin 0
    foreach vertex [$current vertices] {
      set edges [$vertex in_edge_iterator]
      while { [$edges has_next] } {
        lappend pending [[$edges next] from_pin]
        incr fanin
      }
      $edges finish
    }
    if { $fanin == 0 && [$current is_top_level_port] } {
      return 0
    }
  }
  return 1
}

step "unconstrained endpoints"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unconstrained {}
set tied {}
set counted ""
foreach line [split $setup_text "\n"] {
  if { $line == "" } {
    continue
  }
  if { [regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} $line -> counted] } {
    continue
  }
  if { $counted == "" || ![regexp {^  (\S+)$} $line -> name] } {
    error "unparsed line from check_setup: $line"
  }
  set pin [sta::find_pin $name]
  if { $pin != "NULL" && [only_constants $pin] } {
    lappend tied $name
  } else {
    lappend unconstrained $name
  }
}
if { $counted != "" && $counted != [llength $unconstrained] + [llength $tied] } {
  error "check_setup counts $counted unconstrained endpoints and lists [expr { [llength $unconstrained] + [llength $tied] }]"
}
puts "unconstrained endpoints: [llength $unconstrained], and [llength $tied] that only constants reach"
if { [llength $unconstrained] > 0 } {
  set stream [open $out_dir/$run.unconstrained w]
  puts $stream [join $unconstrained "\n"]
  close $stream
  fail "[llength $unconstrained] unconstrained endpoints, e.g. [lrange $unconstrained 0 4], listed in $out_dir/$run.unconstrained"
}

# annotation coverage
# Every driver with a load must have parasitics that reach all of its loads.
# The placement estimate leaves the ideal clock nets out, so estimates accept
# unannotated clock nets. Clocks are known once the SDC is read.
proc load_count { pin } {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      if { [[$edges next] role] == "wire" } {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

step coverage
set coverage [dict create annotated_files [llength $spef_reads] unannotated 0 partial 0 clock 0 unloaded 0]
if { [llength $spef_reads] > 0 } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation_text [sta::redirect_string_end]
  set section ""
  set sections 0
  set missing_by_tile {}
  set missing_names {}
  foreach line [split $annotation_text "\n"] {
    if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind] } {
      set section [expr { $kind == "unannotated" ? "unannotated" : "partial" }]
      incr sections
      continue
    }
    if { $line == "" || [string match "  *" $line] } {
      continue
    }
    if { $section == "" || ![regexp {^ (\S+)$} $line -> name] } {
      error "unparsed line from report_parasitic_annotation: $line"
    }
    set pin [sta::find_pin $name]
    if { $pin == "NULL" } {
      error "report_parasitic_annotation names $name, which is not found"
    }
    if { [load_count $pin] == 0 } {
      dict incr coverage unloaded
    } elseif { $estimate && [sta::is_clock $pin] } {
      dict incr coverage clock
    } else {
      dict incr coverage $section
      set full_name [get_full_name $pin]
      set where [tile_of $full_name]
      dict incr missing_by_tile [expr { $where == "" ? $top : $where }]
      lappend missing_names $full_name
    }
  }
  if { $sections != 2 } {
    error "report_parasitic_annotation gave no counts: $annotation_text"
  }
  set missing [expr { [dict get $coverage unannotated] + [dict get $coverage partial] }]
  puts "coverage: $missing loaded drivers unannotated or partly annotated,\
    [dict get $coverage clock] clock nets left to the estimate, [dict get $coverage unloaded] drivers without loads"
  if { $missing > 0 } {
    dict for {where count} $missing_by_tile {
      puts [format "  %-24s %8d drivers" $where $count]
    }
    fail "$missing loaded drivers without full parasitics, in [dict keys $missing_by_tile], e.g. [lrange $missing_names 0 4]"
  }
} else {
  puts "coverage: no SPEF read, wires not timed ($label)"
}

# input checks
# Timing a netlist that failed these checks would give figures for a
# different circuit, so the run stops here.
set summary [dict create run $run corner $corner label $label clocks $clocks stamps $stamps \
               tiles $tiles coverage $coverage unconstrained [llength $unconstrained] tied [llength $tied]]

set lines {}
lappend lines "$top, $run run at the $corner corner: $label figures, $clocks clocks"
if { $estimate && [llength $spef_reads] > 0 } {
  lappend lines "Estimates come from placed netlists and placement parasitics, not from the final layout."
} elseif { $estimate } {
  lappend lines "Estimates come from placed netlists with no parasitics, so wires are not timed."
}
lappend lines "" "inputs"
dict for {name stamp} $stamps {
  lappend lines [format "  %-16s %s" $name [lindex $stamp 0]]
}
lappend lines "" "checks" \
  "  leaf instances without a library cell: [llength $unlinked]" \
  "  unconstrained endpoints: [llength $unconstrained], besides [llength $tied] that only constants reach" \
  "  SPEF reads: [llength $spef_reads]; loaded drivers not fully annotated:\
 [expr { [dict get $coverage unannotated] + [dict get $coverage partial] }];\
 clock nets left to the estimate: [dict get $coverage clock]" {*}$references
if { [llength $failures] > 0 } {
  finish
}

proc slack_ps { path_end } {
  return [sta::time_sta_ui [$path_end slack]]
}

proc capture_clock { path_end } {
  set clock [get_property $path_end endpoint_clock]
  if { $clock == "" || $clock == "NULL" } {
    return unclocked
  }
  return [get_name $clock]
}

# slack per clock
# Path objects last only until the next search, so every figure is read as
# soon as its search returns.
step "slack per clock"
set slacks {}
foreach {delay check} {max setup min hold} {
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set clock [capture_clock $path_end]
    set slack [slack_ps $path_end]
    if { ![dict exists $slacks $clock $check] || $slack < [dict get $slacks $clock $check] } {
      dict set slacks $clock $check $slack
    }
  }
  foreach clock [dict keys $slacks] {
    dict set slacks $clock ${check}_tns 0.0
    dict set slacks $clock ${check}_failing 0
  }
  foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [capture_clock $path_end]
    if { ![dict exists $slacks $clock ${check}_tns] } {
      dict set slacks $clock ${check}_tns 0.0
      dict set slacks $clock ${check}_failing 0
    }
    dict set slacks $clock ${check}_tns [expr { [dict get $slacks $clock ${check}_tns] + [slack_ps $path_end] }]
    dict set slacks $clock ${check}_failing [expr { [dict get $slacks $clock ${check}_failing] + 1 }]
  }
}

# worst paths by category
# Into paths enter a tile at its pins and out paths leave one. Inside paths run
# from a register of a tile to an endpoint of the same tile, and between paths
# to an endpoint of another tile. Alone, the tile's into and out paths run from
# and to its ports.
# Every tile instance gets searches of its own, each for its single worst
# path at setup and at hold. A search across all the tiles returns one path
# an endpoint, so an instance whose paths are not the worst at any endpoint
# is left out, and a cap on the path count can leave out whole instances.
step "worst paths"
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
  dict set tile_inputs $tile {}
  dict set tile_outputs $tile {}
  foreach pin [get_pins $tile/*] {
    set port [get_property $pin lib_pin_name]
    if { $port == "clk" } {
      continue
    }
    if { [get_property $pin direction] == "input" } {
      dict lappend tile_inputs $tile $pin
    } elseif { [get_property $pin direction] == "output" } {
      dict lappend tile_outputs $tile $pin
    }
  }
}

set searches {}
switch $run {
  tile {
    set inner_endpoints {}
    foreach pin [sta::endpoints] {
      if { ![$pin is_top_level_port] } {
        lappend inner_endpoints $pin
      }
    }
    lappend searches [list $top inside [list -from [all_registers -clock_pins] -to $inner_endpoints]] \
      [list $top into [list -from [all_inputs -no_clocks]]] \
      [list $top out [list -to [all_outputs]]]
  }
  cluster {
    foreach tile $tiles {
      lappend searches [list $tile into [list -to [dict get $tile_inputs $tile]]] \
        [list $tile out [list -through [dict get $tile_outputs $tile]]]
    }
  }
  flat {
    set tile_clock_pins {}
    set tile_endpoints {}
    foreach pin [all_registers -clock_pins] {
      set tile [tile_of [get_full_name $pin]]
      if { $tile != "" } {
        dict lappend tile_clock_pins $tile $pin
      }
    }
    foreach pin [sta::endpoints] {
      set tile [tile_of [get_full_name $pin]]
      if { $tile != "" } {
        dict lappend tile_endpoints $tile $pin
      }
    }
    foreach tile $tiles {
      if { ![dict exists $tile_clock_pins $tile] || ![dict exists $tile_endpoints $tile] } {
        fail "$tile has no register clock pin or no endpoint"
        continue
      }
      set other_endpoints {}
      foreach other $tiles {
        if { $other != $tile && [dict exists $tile_endpoints $other] } {
          lappend other_endpoints {*}[dict get $tile_endpoints $other]
        }
      }
      set from [dict get $tile_clock_pins $tile]
      lappend searches [list $tile inside [list -from $from -to [dict get $tile_endpoints $tile]]] \
        [list $tile between [list -from $from -to $other_endpoints]] \
        [list $tile into [list -through [dict get $tile_inputs $tile]]] \
        [list $tile out [list -through [dict get $tile_outputs $tile]]]
    }
  }
}

set paths_file $out_dir/$run.paths
set stream [open $paths_file w]
puts $stream "Worst path of each category and tile instance, $run at $corner ($label figures, $clocks clocks)"
close $stream
set report_options {-format full_clock_expanded -fields {input_pin hier_pin cap slew fanout} -digits 1}
sta::parse_report_path_options flat_timing report_options full_clock_expanded 1

set worst {}
set per_tile {}
set bad_tile [expr { $bad_input == "search" ? [lindex $tiles end] : "" }]
set previous_key ""
foreach search $searches {
  lassign $search key category options
  if { $key != $previous_key } {
    step "worst paths of $key"
    set previous_key $key
  }
  # An empty pin list would widen the search to the whole design.
  set empty {}
  foreach {option pins} $options {
    if { [llength $pins] == 0 } {
      lappend empty $option
    }
  }
  if { [llength $empty] > 0 } {
    fail "$key has no pins to search $category paths $empty"
    continue
  }
  set path_ends [find_timing_paths {*}$options -path_delay min_max -group_path_count 1 -endpoint_path_count 1 \
                   -sort_by_slack]
  if { $key == $bad_tile } {
    puts "bad input: the $category search of $key found [llength $path_ends] paths, dropped"
    set path_ends {}
  }
  foreach path_end $path_ends {
    set check [dict get {max setup min hold} [$path_end min_max]]
    set slack [slack_ps $path_end]
    if { [dict exists $per_tile $key $category $check] && $slack >= [dict get $per_tile $key $category $check] } {
      continue
    }
    dict set per_tile $key $category $check $slack
    if { ![dict exists $worst $category $check] || $slack < [lindex [dict get $worst $category $check] 0] } {
      dict set worst $category $check [list $slack $key]
    }
    set stream [open $paths_file a]
    puts $stream "\n==== $key, $category, $check\n"
    close $stream
    sta::redirect_file_append_begin $paths_file
    sta::report_path_ends [list $path_end]
    sta::redirect_file_end
  }
}

# Between paths are counted where they exist. Every other category must
# have a setup and a hold path for the level alone and for each instance.
set searched [expr { $run == "tile" ? [list $top] : $tiles }]
set required [dict get {tile {inside into out} cluster {into out} flat {inside into out}} $run]
foreach key $searched {
  foreach category $required {
    foreach check {setup hold} {
      if { ![dict exists $per_tile $key $category $check] } {
        fail "no $category $check path for $key"
      }
    }
  }
}

proc ps { value } {
  if { $value == "" } {
    return "-"
  }
  return [format "%.1f" $value]
}

proc figure { data args } {
  if { [dict exists $data {*}$args] } {
    return [dict get $data {*}$args]
  }
  return ""
}

# report
step report
dict set summary slacks $slacks
dict set summary worst $worst
dict set summary per_tile $per_tile
lappend lines "" "slack per clock (ps)" \
  [format "  %-12s %10s %10s %8s %10s %10s %8s" clock "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
dict for {clock figures} $slacks {
  lappend lines [format "  %-12s %10s %10s %8s %10s %10s %8s" $clock \
    [ps [figure $figures setup]] [ps [figure $figures setup_tns]] [figure $figures setup_failing] \
    [ps [figure $figures hold]] [ps [figure $figures hold_tns]] [figure $figures hold_failing]]
}
lappend lines "" "worst paths by category (ps), each in $run.paths" \
  [format "  %-8s %10s  %-22s %10s  %s" category setup where hold where]
dict for {category checks} $worst {
  lassign [figure $checks setup] setup_slack setup_where
  lassign [figure $checks hold] hold_slack hold_where
  lappend lines [format "  %-8s %10s  %-22s %10s  %s" $category [ps $setup_slack] $setup_where [ps $hold_slack] $hold_where]
}
if { [llength $tiles] > 0 } {
  set categories [expr { $run == "flat" ? {into out inside between} : $required }]
  set header [format "  %-20s" instance]
  foreach category $categories {
    append header [format " %9s %9s" "$category S" "$category H"]
  }
  lappend lines "" "per tile instance, setup (S) and hold (H) slack (ps)" $header
  foreach tile $tiles {
    set line [format "  %-20s" $tile]
    foreach category $categories {
      append line [format " %9s %9s" [ps [figure $per_tile $tile $category setup]] [ps [figure $per_tile $tile $category hold]]]
    }
    lappend lines $line
  }
}

# Flat against each level alone
# The levels' runs must have read the same netlists and SPEFs at this corner.
if { $run == "flat" } {
  set levels {}
  foreach level {tile cluster} {
    set level_file $level_dir/$level.summary
    if { ![file isfile $level_file] } {
      fail "no $level run at $corner: $level_file is missing"
      continue
    }
    set stream [open $level_file]
    set level_summary [read $stream]
    close $stream
    dict for {name stamp} [dict get $level_summary stamps] {
      if { [dict exists $stamps $name] && [dict get $stamps $name] != $stamp } {
        fail "the $level run at $corner read another $name ([lindex $stamp 0]), so run it again"
      }
    }
    foreach key {label clocks corner} {
      if { [dict get $level_summary $key] != [set $key] } {
        fail "the $level run at $corner has $key [dict get $level_summary $key], this run [set $key]"
      }
    }
    dict set levels $level $level_summary
  }

  set rows {}
  foreach clock [dict keys $slacks] {
    foreach {key name} {setup "setup WNS" setup_tns "setup TNS" hold "hold WNS"} {
      lappend rows [list "$clock $name" [list slacks $clock $key] [list slacks $clock $key] [list slacks $clock $key]]
    }
  }
  foreach category {inside into out} {
    foreach check {setup hold} {
      lappend rows [list "$category tiles $check" [list worst $category $check] [list worst $category $check] [list worst $category $check]]
    }
  }
  lappend lines "" "flat against each level alone (ps)" \
    [format "  %-24s %10s %12s %14s" "" flat "tile alone" "cluster view"] \
    "  (tile alone: into and out run from and to its ports against its budgets;" \
    "   cluster view: the tile is its Liberty view, so into ends at the tile pins)"
  foreach row $rows {
    lassign $row name flat_key tile_key cluster_key
    set values [list [lindex [figure $summary {*}$flat_key] 0]]
    foreach level {tile cluster} key [list $tile_key $cluster_key] {
      if { [dict exists $levels $level] } {
        lappend values [lindex [figure [dict get $levels $level] {*}$key] 0]
      } else {
        lappend values ""
      }
    }
    lappend lines [format "  %-24s %10s %12s %14s" $name {*}[lmap value $values { ps $value }]]
  }

  # hold inside the tiles against the tile's margin
  # The tile's hold repair keeps HOLD_SLACK_MARGIN to cover what hold inside
  # the tile loses flat, so each instance's worst inside hold is held against
  # the tile's worst alone.
  set config $root/flow/edv_tile/config.mk
  set hold_margin [expr { [file isfile $config] ? [flow_setting $config HOLD_SLACK_MARGIN] : "" }]
  set alone_hold ""
  if { [dict exists $levels tile] } {
    set alone_hold [lindex [figure [dict get $levels tile] worst inside hold] 0]
  }
  if { ![string is double -strict $hold_margin] } {
    fail "no HOLD_SLACK_MARGIN in $config"
  } elseif { $alone_hold == "" } {
    fail "no inside hold slack from the tile run at $corner"
  } else {
    lappend lines "" [format "hold inside each tile instance (ps), the tile alone %.1f, margin %.1f (HOLD_SLACK_MARGIN)" \
                        $alone_hold $hold_margin] \
      [format "  %-20s %9s %13s" instance flat "flat - alone"]
    set largest_loss 0.0
    set loss_where ""
    foreach tile $tiles {
      set flat_slack [figure $per_tile $tile inside hold]
      if { $flat_slack == "" } {
        lappend lines [format "  %-20s %9s %13s" $tile - -]
        continue
      }
      set difference [expr { $flat_slack - $alone_hold }]
      lappend lines [format "  %-20s %9.1f %+13.1f" $tile $flat_slack $difference]
      if { -$difference > $largest_loss } {
        set largest_loss [expr { -$difference }]
        set loss_where $tile
      }
    }
    if { $loss_where == "" } {
      lappend lines "No instance reads worse hold flat than the tile alone."
    } elseif { $largest_loss <= $hold_margin } {
      lappend lines [format "The largest loss, %.1f ps at %s, is covered by the %.1f ps margin." \
                       $largest_loss $loss_where $hold_margin]
    } else {
      lappend lines [format "The largest loss, %.1f ps at %s, exceeds the %.1f ps margin." \
                       $largest_loss $loss_where $hold_margin]
      fail [format "hold inside %s reads %.1f ps worse flat than alone, more than the tile's %.1f ps hold margin" \
              $loss_where $largest_loss $hold_margin]
    }
  }

  dict for {clock figures} $slacks {
    foreach check {setup hold} {
      set slack [figure $figures $check]
      if { $slack != "" && $slack < 0 } {
        fail [format "%s %s misses by %.1f ps (%d endpoints)" $clock $check $slack [figure $figures ${check}_failing]]
      }
    }
  }
} else {
  dict for {clock figures} $slacks {
    foreach check {setup hold} {
      set slack [figure $figures $check]
      if { $slack != "" && $slack < 0 } {
        lappend lines [format "note: %s %s misses by %.1f ps in this level alone (judged in its own flow)" $clock $check $slack]
      }
    }
  }
}

finish
