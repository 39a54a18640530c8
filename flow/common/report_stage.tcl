file mkdir $::env(FLOW_OUT)/reports
set report [open $::env(FLOW_OUT)/reports/$flow_step.rpt w]

# cells and taps over the core less the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [master_size $inst] width height
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } elseif {[$master getType] != "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cell_count
  }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts $report [format "stage %s" $flow_step]
puts $report [format "cells %d" $cell_count]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization %.4f" $utilization]

# setup per path group at the slow corner
# until placement the scan enable drives every scan flop unbuffered, so its paths are
# left out of the reports before then
if {$flow_step in {floorplan pdn}} {
  set_false_path -from [get_ports $scan(enable)]
}
set floor $margin($flow_step)
set failed {}
set worst_total 1e30
set total_tns 0.0
set total_failing 0
puts $report [format "%-16s %10s %12s %8s" group wns_ps tns_ps failing]
foreach group [sta::path_group_names] {
  if {$group == "unconstrained"} {
    continue
  }
  set worst [find_timing_paths -path_group [list $group] -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    continue
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group [list $group] -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  puts $report [format "%-16s %10.1f %12.1f %8d" $group $wns $tns $failing]
  set worst_total [expr {min($worst_total, $wns)}]
  set total_tns [expr {$total_tns + $tns}]
  incr total_failing $failing
  if {$wns < $floor} {
    lappend failed $group
  }
}
puts $report [format "%-16s %10.1f %12.1f %8d" all $worst_total $total_tns $total_failing]
puts $report [format "floor_ps %s" $floor]
set verdict [expr {[llength $failed] == 0 ? "pass" : "fail"}]
puts $report "verdict $verdict $failed"
close $report
puts [exec cat $::env(FLOW_OUT)/reports/$flow_step.rpt]

if {$verdict == "fail" && $::env(FLOW_TIMING_GATE)} {
  puts "stage $flow_step: WNS below the floor of $floor ps in $failed"
  exit 1
}
