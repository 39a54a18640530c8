set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_SETUP)

# setup at the slow corner and hold at the fast one, each with the slice's view of that corner
define_corners {*}$cts(corners)
foreach corner $cts(corners) {
  foreach lib [concat [set setup_${corner}_libs] $setup_macro_libs $::env(FLOW_SLICE_VIEWS)/hmr_slice_${corner}.lib] {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $setup_dont_use

proc read_constraints {} {
  global scan
  uplevel #0 source flow/common/constraints.tcl
  # shift paths get hold repair too, while sign-off fixes scan_en by mode
  unset_case_analysis [get_ports $scan(enable)]
}

# Hold at the slices' pins is repaired against a wider uncertainty, because their views
# read hold about 23 ps better than flat timing does.
proc repair_hold {margin} {
  global setup_hold_cells setup_dont_use repair
  set clock_pins [get_pins -of_objects [get_cells u_slice*] -filter "is_clock == 1"]
  foreach pin [get_pins -of_objects [get_cells u_slice*] -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only] {
      set cell [get_cells -of_objects $end]
      lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  set_clock_uncertainty -hold $repair(slice_hold_uncertainty) $clock_pins
  unset_dont_use $setup_hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $setup_dont_use
  unset_clock_uncertainty -hold $clock_pins
  puts "hold: [llength $clock_pins] clock pins at slice paths repaired with $repair(slice_hold_uncertainty) ps of uncertainty"
}
