# the wires of every net on a new, resized or moved cell are routed again, with those of
# nets left with a single pin
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] == $state} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getWire] != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$flow_step: $changed cells changed, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/reports/congestion_$flow_step.rpt
source flow/common/detail_route.tcl
