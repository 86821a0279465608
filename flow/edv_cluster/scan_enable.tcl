# Scan enable port buffer and tree

source $::env(EDV_ROOT)/flow/common/scan_enable.tcl
source $::env(EDV_ROOT)/flow/common/scan_nets.tcl

# Port buffer
# The floorplan's port buffering skips scan_en, which the SDC holds at 0, so
# the port met a tile's scan_en pin directly.
set block [ord::get_db_block]
set port_net [$block findNet scan_en]
if { $port_net == "NULL" } {
  error "scan_enable: no net scan_en"
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] scan_en_port_buffer]
set buffered_net [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm disconnect
    $iterm connect $buffered_net
  }
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $buffered_net
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$buffer setLocation [$pin_box xMin] [$pin_box yMin]
$buffer setPlacementStatus PLACED

# Tree
# Slew repair alone strung the 8,608 SE and clock gate loads on one chain of
# about 100 buffers, 5.7 ns long (runs/signoff-cluster-2.rst). A fanout limit
# makes it a tree.
repair_scan_nets 32
global_connect
