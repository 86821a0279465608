# Before the clock tree

# Clock wires are estimated on M5, the most resistive of the layers M4 to M7
# that global routing gives them. Estimated on M7 and routed on any layer, a
# leaf read 140 ps on the routed cluster (runs/signoff-cluster-2.rst).
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on the tiles' macro tree. Their clock
# pins are taken off the clock here and joined to the register tree after it
# is built (cts_repair.tcl), so that they are clocked with the flops they talk
# to. The nets are kept by name in a file, since the next step is a new
# session.
set block [ord::get_db_block]
set out [open $::env(RESULTS_DIR)/sram_clocks.txt w]
set count 0
foreach inst [$block getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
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
puts "Clock pins of $count SRAMs set aside"
