# Global-route capacity that an incremental route sees on a routed database
#
# DTS_BUILD=build/dts openroad -exit scripts/grt_capacity_probe.tcl opens
# 5_route.odb as the closing stage does, opens an incremental global route,
# takes the wires off the nets that changed between 5_route.odb and
# 5_closing_repaired.odb (flow/changed_nets.tcl) and closes the route
# verbosely. Taking a net's wires off does not mark it for the incremental
# route, so the route takes no net, and the router's congestion report
# shows each layer's resource as the routed database leaves it, with no
# demand. With PROBE_RESERVE=1 the layers and reserves of the global-route
# stage are set first.

source flow/load.tcl
set ::clock_tree_built 1
open_stage 5_route
source flow/changed_nets.tcl
set block [ord::get_db_block]
set snapshot [layout_snapshot $block]
set repaired [odb::dbDatabase_create]
odb::read_db $repaired $build_dir/5_closing_repaired.odb
set changed [changed_nets [[$repaired getChip] getBlock] $snapshot]
odb::dbDatabase_destroy $repaired
if {[info exists ::env(PROBE_RESERVE)] && $::env(PROBE_RESERVE)} {
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
  foreach {layer share} $route_reserve {
    set_global_routing_layer_adjustment $layer $share
  }
  puts "Global-route reserve: $route_reserve"
}
global_route -start_incremental
set rewired 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rewired
}
puts "Took the wires off $rewired nets"
global_route -end_incremental -verbose
