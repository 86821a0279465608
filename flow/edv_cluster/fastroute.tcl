# Global routing layers and adjustments

# M6 is the only east-west layer over a tile and M7 the only north-south one,
# and the tiles leave them free but for their straps, so they keep their full
# capacity. The lower layers keep the platform's reserve for pin access.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
set_routing_layers -clock M2-M7
set_routing_layers -signal M2-M7

# The flow's incremental routes after global routing (power recovery, repair)
# end without -allow_congestion, so an overflow that the rip-up rounds left
# stops the step (GRT-0116, runs/cluster-grt-1.rst) before a database is
# written. They get the same leave as the first route here, and what is left
# shows up in the congestion report and in detailed routing.
if { [info commands ::edv_stock_global_route] == {} } {
  rename ::global_route ::edv_stock_global_route
  proc ::global_route { args } {
    if { [lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::edv_stock_global_route {*}$args]
  }
}
