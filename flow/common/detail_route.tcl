# detailed route to no violation, written as the stage's database whatever the count
lassign [split $routing(signal) -] bottom_layer top_layer
detailed_route -output_drc $::env(FLOW_OUT)/reports/${flow_step}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(FLOW_OUT)/reports/${flow_step}_antennas.rpt]
write_db $::env(FLOW_OUT)/$route_db.odb
write_def $::env(FLOW_OUT)/$route_db.def
set route_file [open $::env(FLOW_OUT)/reports/${flow_step}_route.rpt w]
puts $route_file "router_violations $violations"
puts $route_file "antenna_violations $antennas"
close $route_file
