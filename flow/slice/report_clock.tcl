# latency and skew of each clock, first as the timer reports them with clock gates
set clock_report $::env(FLOW_OUT)/reports/${flow_step}_clock.rpt
tee -file $clock_report {report_clock_latency}
tee -append -file $clock_report {report_clock_skew}

# then over registers and memories apart, late rising arrival at the slow corner
set memory_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] == "input" && [get_property $pin is_clock]} {
      lappend memory_pins $pin
    }
  }
}
set clock_file [open $clock_report a]
puts $clock_file [format "%-10s %-9s %7s %10s %10s %10s %10s %12s" clock sinks count min_ps mean_ps max_ps spread_ps worst_edge_ps]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {![string match ICG* [get_property [$pin instance] ref_name]]} {
      lappend registers $pin
    }
  }
  set memories {}
  foreach pin $memory_pins {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $name] >= 0} {
      lappend memories $pin
    }
  }
  foreach kind {registers memories} {
    set times {}
    set slowest 0.0
    foreach pin [set $kind] {
      lappend times [get_property $pin arrival_max_rise]
      set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    }
    if {[llength $times] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $clock_file [format "%-10s %-9s %7d %10.1f %10.1f %10.1f %10.1f %12.1f" $name $kind [llength $times] $low $mean $high [expr {$high - $low}] $slowest]
  }
}
close $clock_file
