set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_SETUP)

# setup at the slow corner and hold at the fast one, in one session
define_corners {*}$cts(corners)
foreach corner $cts(corners) {
  foreach lib [concat [set setup_${corner}_libs] $setup_macro_libs $kit(extra_libs)] {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $setup_dont_use

proc read_constraints {} {
  global scan
  uplevel #0 source flow/common/constraints.tcl
  # shift paths get hold repair too, while sign-off fixes scan_en by mode
  unset_case_analysis [get_ports $scan(enable)]
  # one tester clock drives both ports in shift mode, so crossings keep their hold checks
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

# delay cells serve hold repair alone
proc repair_hold {margin} {
  global setup_hold_cells setup_dont_use
  unset_dont_use $setup_hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $setup_dont_use
}
