set flow_step global_route
source $::env(FLOW_SETTINGS)
source flow/engine/corners.tcl
source flow/common/query.tcl
read_db $::env(FLOW_OUT)/4_cts.odb
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) != ""} {
  source $::env(FLOW_HOOKS)
}
set ::clock_tree_built 1
read_constraints
file mkdir $::env(FLOW_OUT)/reports
trunk_layers [trunk_nets] $cts(trunk_layers)
if {[info procs neighbour_cures] != ""} {
  neighbour_cures $repair(neighbour_cures)
}

source flow/common/global_route.tcl

write_db $::env(FLOW_OUT)/5_global_route.odb
write_def $::env(FLOW_OUT)/5_global_route.def
estimate_parasitics -global_routing
source flow/engine/report_clock.tcl
source flow/slice/report_hold.tcl
source flow/common/report_stage.tcl
if {[llength $hold_failed] > 0 && $::env(FLOW_TIMING_GATE)} {
  puts "stage $flow_step: hold below the floor of $margin(hold) ps in $hold_failed"
  exit 1
}
