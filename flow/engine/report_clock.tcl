# latency and skew of each clock as the timer reports them
set clock_report $::env(FLOW_OUT)/reports/${flow_step}_clock.rpt
tee -file $clock_report {report_clock_latency}
tee -append -file $clock_report {report_clock_skew}

# late rising arrival at SS, from the clk port and its driving cell, with the late derate
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    lappend times [get_property $pin arrival_max_rise]
  }
  return $times
}

proc spread {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $low $mean $high [expr {$high - $low}]]
}

# slice clock pins, the slices' registers behind them as their view gives them, the band's
# registers and the ring's registers, the slices' among them as their view gives them
set slice_clock_pins [get_pins u_slice*/clk]
set slice_times [arrivals $slice_clock_pins]
set flat_times {}
foreach pin $slice_clock_pins time $slice_times {
  lappend flat_times [expr {$time + [view_latency $pin]}]
}
set band_pins [band_clock_pins]
set ring_pins {}
foreach pin [all_registers -clock ring_clk -clock_pins] {
  if {![string match u_slice* [get_full_name [$pin instance]]]} {
    lappend ring_pins $pin
  }
}

set clock_file [open $clock_report a]
puts $clock_file [format "%-14s %7s %10s %10s %10s %10s" sinks count min_ps mean_ps max_ps spread_ps]
lassign [spread $slice_times] count low slice_mean slice_high slice_spread
puts $clock_file [format "%-14s %7d %10.1f %10.1f %10.1f %10.1f" slice_clk $count $low $slice_mean $slice_high $slice_spread]
lassign [spread $flat_times] count low flat_mean flat_high flat_spread
puts $clock_file [format "%-14s %7d %10.1f %10.1f %10.1f %10.1f" slice_regs $count $low $flat_mean $flat_high $flat_spread]
set band_times [arrivals $band_pins]
lassign [spread $band_times] count low band_mean high band_spread
puts $clock_file [format "%-14s %7d %10.1f %10.1f %10.1f %10.1f" band_clk $count $low $band_mean $high $band_spread]
set ring_times [arrivals $ring_pins]
foreach pin [get_pins u_slice*/ring_clk] {
  lappend ring_times [expr {[get_property $pin arrival_max_rise] + [view_latency $pin]}]
}
lassign [spread $ring_times] count low ring_mean ring_high ring_spread
puts $clock_file [format "%-14s %7d %10.1f %10.1f %10.1f %10.1f" ring_clk $count $low $ring_mean $ring_high $ring_spread]

# The targets that the engine's clock plan sets at this level. The band is held to the
# slices' registers, whose arrival is the pin's plus the view's latency, since the slice's
# port budgets count from them; its offset from the pins alone is shown beside.
set band_offset 0.0
set pin_offset 0.0
foreach time $band_times {
  set band_offset [expr {max($band_offset, abs($time - $flat_mean))}]
  set pin_offset [expr {max($pin_offset, abs($time - $slice_mean))}]
}
puts $clock_file [format "slice_clk_spread_ps %.1f limit %.1f" $slice_spread $cts(slice_spread)]
puts $clock_file [format "band_from_slice_mean_ps %.1f limit %.1f" $band_offset $cts(band_offset)]
puts $clock_file [format "band_from_slice_pin_mean_ps %.1f" $pin_offset]
puts $clock_file [format "slice_clk_arrival_ps %.1f limit %.1f" $slice_high $cts(trunk_arrival)]
puts $clock_file [format "slice_register_arrival_ps %.1f limit %.1f" $flat_high $cts(insertion)]
puts $clock_file [format "ring_insertion_ps %.1f limit %.1f" $ring_high $cts(ring_insertion)]
puts $clock_file [format "ring_spread_ps %.1f limit %.1f" $ring_spread $cts(ring_spread)]
close $clock_file
puts [exec cat $clock_report]
