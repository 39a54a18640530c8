set flow_step route
source $::env(FLOW_SETTINGS)
source flow/engine/corners.tcl
source flow/common/query.tcl
source flow/common/extract.tcl
read_db $::env(FLOW_OUT)/5_global_route.odb
set ::clock_tree_built 1
read_constraints
file mkdir $::env(FLOW_OUT)/reports

set route_db 6_route
source flow/common/detail_route.tcl
if {$violations > 0 || $antennas > 0} {
  error "detailed routing left $violations violations and $antennas antenna faults"
}

# judged on the extracted wires
read_extracted 6_route
source flow/engine/report_clock.tcl
source flow/slice/report_hold.tcl
source flow/common/report_stage.tcl

# hold left on the routed wires is repaired by the ECO, whose stage is gated on it
if {[llength $hold_failed] > 0} {
  puts "stage $flow_step: hold below the floor of $margin(hold) ps in $hold_failed, left to the ECO"
}
