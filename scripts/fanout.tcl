# Flop fanout of the tile, counted through buffer and inverter trees
# Run from the repository root: EDV_ODB=F openroad -exit scripts/fanout.tcl

set limit 24
set results build/edv_tile/results/asap7/edv_tile/base
set odb_file [expr { [info exists ::env(EDV_ODB)] ? $::env(EDV_ODB) : "$results/6_final.odb" }]
set bad_input [expr { [info exists ::env(EDV_BAD_INPUT)] && $::env(EDV_BAD_INPUT) == 1 }]
if { ![file readable $odb_file] } {
  error "cannot read $odb_file"
}

# Liberty tells buffers and inverters apart, and any corner will do.
suppress_message STA 1212
suppress_message ORD 2056
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*]]
if { [llength $libs] != 10 } {
  error "expected 10 SS libraries in $lib_dir, found [llength $libs]"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]

proc is_repeater { master } {
  global repeaters
  set name [$master getName]
  if { ![dict exists $repeaters $name] } {
    set cell [get_lib_cells -quiet */$name]
    if { $cell == "" } {
      if { [$master getType] == "CORE" } {
        error "no Liberty cell for $name"
      }
      dict set repeaters $name 0
    } else {
      set cell [lindex $cell 0]
      dict set repeaters $name [expr { [get_property $cell is_buffer] || [get_property $cell is_inverter] }]
    }
  }
  return [dict get $repeaters $name]
}
set repeaters {}

# Sink pins reached from a net, through buffers and inverters; an output
# port counts as one load.
proc loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![is_repeater [$inst getMaster]] } {
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        incr count [loads [$output getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      incr count
    }
  }
  return $count
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# flops, without the clock gates
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] == 0 } {
  error "no flops in $odb_file"
}

proc count_all { flops } {
  set counts {}
  foreach flop $flops {
    set count 0
    foreach net [output_nets $flop] {
      incr count [loads $net]
    }
    lappend counts [list [$flop getName] [[$flop getMaster] getName] $count]
  }
  return [lsort -integer -decreasing -index 2 $counts]
}

set counts [count_all $flops]

if { $bad_input } {
  # A bad input for the check itself: 30 more logic inputs are moved onto
  # the output net of the busiest flop within the limit, so the run must fail.
  set victim [$block findInst [lindex $counts 0 0]]
  foreach entry $counts {
    if { [lindex $entry 2] <= $limit } {
      set victim [$block findInst [lindex $entry 0]]
      break
    }
  }
  set net [lindex [output_nets $victim] 0]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { $moved == 30 || [$master getType] != "CORE" || [$master isSequential] || [is_repeater $master] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net } {
        $iterm disconnect
        $iterm connect $net
        incr moved
        break
      }
    }
  }
  puts "Bad input: $moved logic inputs moved onto [$net getName], output of [$victim getName]"
  set counts [count_all $flops]
}

# table
# Flops over the limit are grouped by register, without bit index and the
# synthesis suffix.
set over {}
set registers {}
foreach entry $counts {
  lassign $entry name master count
  if { $count <= $limit } {
    continue
  }
  lappend over $entry
  regsub -all {\\?\[[0-9]+\\?\]} $name {} register
  regsub {\$_[A-Z0-9_]+$} $register {} register
  if { ![dict exists $registers $register] } {
    dict set registers $register [list 0 $count]
  }
  dict set registers $register [list [expr { [lindex [dict get $registers $register] 0] + 1 }] \
    [lindex [dict get $registers $register] 1]]
}
set lines {}
lappend lines "Flop fanout through buffers and inverters"
lappend lines "database  $odb_file"
lappend lines "flops     [llength $flops] (clock gates left out)"
if { [dict size $registers] > 0 } {
  lappend lines ""
  lappend lines [format "%-44s %6s %8s" "register over $limit" flops largest]
  dict for {register figures} $registers {
    lappend lines [format "%-44s %6d %8d" $register {*}$figures]
  }
}
lappend lines ""
set verdict [expr { [llength $over] == 0 ? "PASS" : "FAIL" }]
lappend lines "largest [lindex $counts 0 2] loads, [llength $over] flops over $limit: $verdict"

puts "\n[join $lines \n]"
if { [info exists ::env(EDV_REPORT)] } {
  set report [open $::env(EDV_REPORT) w]
  puts $report [join $lines \n]
  close $report
}
if { $verdict != "PASS" } {
  exit 1
}
