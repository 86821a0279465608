# Global routing layers and adjustments

# M6 is the only east-west layer over a tile and M7 the only north-south one,
# and the tiles leave them free but for their straps, so they keep their full
# capacity. The lower layers keep the platform's reserve for pin access.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
# Clock wires stay on M4 to M7, as the tree step estimates them (cts_prepare.tcl).
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

# With no repair and no power recovery at this step, the flow's incremental
# route after global routing changes nothing, but it ends without
# -allow_congestion and stops on any overflow left (GRT-0116,
# runs/cluster-grt-1.rst). The pair is skipped then.
if { [info commands ::edv_stock_global_route] == {} } {
  rename ::global_route ::edv_stock_global_route
  proc ::global_route { args } {
    set incremental [expr { [lsearch -exact $args -start_incremental] >= 0 \
      || [lsearch -exact $args -end_incremental] >= 0 }]
    if { $incremental && $::env(SKIP_INCREMENTAL_REPAIR) && !$::env(RECOVER_POWER) } {
      puts "global_route $args: skipped, nothing changed since the global route"
      return
    }
    uplevel 1 [list ::edv_stock_global_route {*}$args]
  }
}
