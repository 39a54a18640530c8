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
  # The shift mode times the reset pins from the mean clock arrival and checks their hold,
  # which the functional mode does not, so behind the tree their hold is timed as in shift.
  # One reference pin serves both sides and would add its latency to the functional bound,
  # which has over 800 ps in hand, so the flow leaves their setup to sign-off.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
    foreach {port clock} {rst_n clk ring_rst_n ring_clk} {
      unset_input_delay -clock $clock [get_ports $port]
      set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $port]
    }
    set_false_path -setup -from [get_ports {rst_n ring_rst_n}]
  }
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

# the slice's own tree as its slow view gives it, the late rising delay from its clock pin
# to its registers at the pin's present slew
proc view_latency {pin} {
  global view_tables
  set name [get_property $pin lib_pin_name]
  if {![info exists view_tables($name)]} {
    set file [open $::env(FLOW_SLICE_VIEWS)/hmr_slice_ss.lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$name\")" $text]
    set arc [string first "timing_type : max_clock_tree_path;" $text $start]
    regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    set table [string first "lu_table_template($template)" $text]
    regexp -start $table {index_1\("([^"]*)"\)} $text -> slews
    set view_tables($name) [list [split $slews ,] [split $values ,]]
  }
  lassign $view_tables($name) slews values
  set slew [get_property $pin slew_max]
  for {set index 1} {$index < [llength $slews] - 1 && $slew > [lindex $slews $index]} {incr index} {}
  set low [lindex $slews [expr {$index - 1}]]
  set high [lindex $slews $index]
  set share [expr {($slew - $low) / ($high - $low)}]
  set first [lindex $values [expr {$index - 1}]]
  return [expr {$first + $share * ([lindex $values $index] - $first)}]
}

# clock pins of the band's registers, clock gates and slices aside
proc band_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [$pin instance]
    if {![string match ICG* [get_property $cell ref_name]] && ![string match u_slice* [get_full_name $cell]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# the port's net and the trunk's, which keep to their own layers and rule
proc trunk_nets {} {
  set names [list [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clknet_(trunk|band_\d+)_} [$net getName]]} {
      lappend names [$net getName]
    }
  }
  return $names
}
