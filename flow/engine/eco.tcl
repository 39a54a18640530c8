set flow_step eco
source $::env(FLOW_SETTINGS)
source flow/engine/corners.tcl
source flow/common/query.tcl
source flow/common/extract.tcl
read_db $::env(FLOW_OUT)/6_route.odb
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) != ""} {
  source $::env(FLOW_HOOKS)
}
set ::clock_tree_built 1
read_constraints
if {[info procs neighbour_cures] != ""} {
  neighbour_cures $repair(neighbour_cures)
}
file mkdir $::env(FLOW_OUT)/reports
set block [ord::get_db_block]

# every cell's master and place, to find what the repair touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair on the extracted wires of the routed layout
read_extracted 6_route
tee -variable routed_setup {report_worst_slack -max -digits 1}
tee -variable routed_hold {report_worst_slack -min -digits 1}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair(eco_setup_margin)

# port buffers keep their size through hold repair, which once swapped an input buffer for a
# delay cell too weak for its wire to the slice pin
set port_buffers [get_cells -quiet {input* output*}]
set_dont_touch $port_buffers
repair_hold $repair(hold_margin)
unset_dont_touch $port_buffers
detailed_placement
check_placement -verbose

set route_db 7_eco
source flow/common/eco_route.tcl
set eco_file [open $::env(FLOW_OUT)/reports/eco_changes.rpt w]
puts $eco_file "routed_setup [string trim $routed_setup]"
puts $eco_file "routed_hold [string trim $routed_hold]"
puts $eco_file "cells_changed $changed"
puts $eco_file "nets_rerouted [dict size $touched]"
close $eco_file

# judged on the new wires, extracted
read_extracted 7_eco
source flow/engine/report_clock.tcl
source flow/slice/report_hold.tcl
source flow/common/report_stage.tcl
if {$violations > 0 || $antennas > 0} {
  error "the ECO's routing left $violations violations and $antennas antenna faults"
}
if {[llength $hold_failed] > 0 && $::env(FLOW_TIMING_GATE)} {
  puts "stage $flow_step: hold below the floor of $margin(hold) ps in $hold_failed"
  exit 1
}
