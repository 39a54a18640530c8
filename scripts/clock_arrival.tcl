# widest net at the register clock pins of a clock, as {sinks net}
proc widest_clock_net {clock} {
  array set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[info exists sinks($net)]} {
      incr sinks($net)
    } else {
      set sinks($net) 1
    }
  }
  set widest {0 none}
  foreach net [array names sinks] {
    if {$sinks($net) > [lindex $widest 0]} {
      set widest [list $sinks($net) $net]
    }
  }
  return $widest
}

# late rising arrival at every flip-flop of a clock, macros left out,
# as {flops latest latest_pin earliest earliest_pin}
proc clock_arrival_range {clock} {
  set flops 0
  set latest ""
  set earliest ""
  set latest_pin none
  set earliest_pin none
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    incr flops
    set arrival [get_property $pin arrival_max_rise]
    if {$latest == "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$earliest == "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  if {$flops == 0} {
    error "no flip-flop is clocked by $clock"
  }
  return [list $flops $latest $latest_pin $earliest $earliest_pin]
}
