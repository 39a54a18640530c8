set flow_step route
source $::env(FLOW_SETTINGS)
source flow/slice/corners.tcl
source flow/common/query.tcl
read_db $::env(FLOW_OUT)/4_cts.odb
set ::clock_tree_built 1
read_constraints
file mkdir $::env(FLOW_OUT)/reports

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
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set_global_routing_layer_adjustment $routing(signal) $route(adjustment)
file delete $::env(FLOW_OUT)/reports/congestion.rpt $::env(FLOW_OUT)/reports/congestion_repair.rpt
clear_overflow
global_route -congestion_report_file $::env(FLOW_OUT)/reports/congestion.rpt

set overflow [overflow_edges]
puts "route: $overflow gcell edges over capacity"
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
if {$overflow > 0} {
  error "global routing after repair left $overflow gcell edges over capacity"
}

# the stage is judged here, so detailed routing starts only on a passing layout
estimate_parasitics -global_routing
source flow/slice/report_hold.tcl
source flow/common/report_stage.tcl
if {[llength $hold_failed] > 0 && $::env(FLOW_TIMING_GATE)} {
  puts "stage $flow_step: hold below the floor of $margin(hold) ps in $hold_failed"
  exit 1
}

# detailed route to no violation
lassign [split $routing(signal) -] bottom_layer top_layer
detailed_route -output_drc $::env(FLOW_OUT)/reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(FLOW_OUT)/reports/route_antennas.rpt]
write_db $::env(FLOW_OUT)/5_route.odb
write_def $::env(FLOW_OUT)/5_route.def
set route_file [open $::env(FLOW_OUT)/reports/route.rpt a]
puts $route_file "overflow_edges $overflow"
puts $route_file "router_violations $violations"
puts $route_file "antenna_violations $antennas"
close $route_file
if {$violations > 0 || $antennas > 0} {
  error "detailed routing left $violations violations and $antennas antenna faults"
}
