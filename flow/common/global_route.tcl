# gcell edges over their adjusted capacity, as markers of the last global route; a route
# that finds none leaves the old ones standing, so they are cleared before each
proc overflow_edges {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category == "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}

proc clear_overflow {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category != "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# global route, which stops on any overflow
set clock_layers $routing(clock)
if {[info exists route(clock_layers)]} {
  set clock_layers $route(clock_layers)
}
set_routing_layers -signal $routing(signal) -clock $clock_layers
set_global_routing_layer_adjustment $routing(signal) $route(adjustment)
foreach {layer adjustment} [expr {[info exists route(layer_adjustments)] ? $route(layer_adjustments) : {}}] {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $::env(FLOW_OUT)/reports/congestion.rpt $::env(FLOW_OUT)/reports/congestion_repair.rpt
clear_overflow
global_route -congestion_report_file $::env(FLOW_OUT)/reports/congestion.rpt
set overflow [overflow_edges]
puts "$flow_step: $overflow gcell edges over capacity"
if {$overflow > 0} {
  error "global routing left $overflow gcell edges over capacity"
}

# repair on the global routes
estimate_parasitics -global_routing
clear_overflow
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair(route_setup_margin)
repair_hold $repair(hold_margin)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/reports/congestion_repair.rpt
set overflow [overflow_edges]

# the incremental router works around the new cells alone, so an overflow it leaves is
# routed again in full
if {$overflow > 0} {
  file delete $::env(FLOW_OUT)/reports/congestion_repair.rpt
  clear_overflow
  global_route -congestion_report_file $::env(FLOW_OUT)/reports/congestion_repair.rpt
  set overflow [overflow_edges]
}
puts "$flow_step: $overflow gcell edges over capacity after repair"
if {$overflow > 0} {
  error "global routing after repair left $overflow gcell edges over capacity"
}
