# Before the clock tree

# Clock wires are estimated on M7, which carries the trunk along the strip.
# On M5 the tree put trunk buffers at the die's north edge over the tiles,
# out of the legalizer's reach (DPL-0036). Global routing keeps the clock on
# M4 to M7.
set_wire_rc -clock -layer M7

# The tree builder would put the SRAMs and the tiles on a macro tree of its
# own, which parts from the register tree at the root. Their clock pins are
# taken off the clock here and joined to the register tree after it is built
# (cts_repair.tcl), so that they are clocked with the flops they talk to. The
# nets are kept by name in a file each, since the next step is a new session.
set block [ord::get_db_block]
foreach { kind pattern file_name } {
  SRAMs fakeram* sram_clocks.txt
  tiles edv_tile tile_clocks.txt
} {
  set out [open $::env(RESULTS_DIR)/$file_name w]
  set count 0
  foreach inst [$block getInsts] {
    if { ![string match $pattern [[$inst getMaster] getName]] } {
      continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if { $net == "NULL" } {
      error "cts_prepare: [$inst getName] has no clock"
    }
    puts $out "[$inst getName] [$net getName]"
    $pin disconnect
    incr count
  }
  close $out
  if { $count == 0 } {
    error "cts_prepare: no $kind found"
  }
  puts "Clock pins of $count $kind set aside"
}

# The tree builder puts some trunk buffers at the die's north edge over the
# tiles, about 40 um from the nearest row, beyond the legalizer's default
# reach of 500 sites and 100 rows (DPL-0036 on clkbuf_3_*_clk_regs). The tree
# step's legalization may move cells up to 100 um.
if { [info commands ::edv_stock_detailed_placement] == {} } {
  rename ::detailed_placement ::edv_stock_detailed_placement
  proc ::detailed_placement { args } {
    if { [lsearch -exact $args -max_displacement] < 0 } {
      lappend args -max_displacement {100 100}
    }
    uplevel 1 [list ::edv_stock_detailed_placement {*}$args]
  }
}
