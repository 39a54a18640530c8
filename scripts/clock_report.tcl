set_thread_count $::env(CHECK_THREADS)
source $::env(FLOW_SETUP)
foreach lib [concat $setup_ss_libs $setup_macro_libs [split [string trim $::env(CHECK_EXTRA_LIBS)]]] {
  read_liberty $lib
}

# a database of the router, or a DEF with the kit's views
set database $::env(CLOCK_DATABASE)
if {[file extension $database] == ".def"} {
  read_lef $setup_tech_lef
  foreach lef [concat $setup_cell_lefs $setup_macro_lefs [split [string trim $::env(CHECK_EXTRA_LEFS)]]] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
read_sdc $::env(CLOCK_SDC)

set out [open $::env(CLOCK_REPORT) w]
puts $out "database $database"
if {$::env(CLOCK_SPEF) != ""} {
  read_spef $::env(CLOCK_SPEF)
  puts $out "parasitics extracted"
} else {
  source $setup_rc
  estimate_parasitics -placement
  puts $out "parasitics estimated"
}

# no tree while a clock net still drives hundreds of register pins
source scripts/clock_arrival.tcl
set tree 1
foreach clock $::env(CLOCK_NAMES) {
  lassign [widest_clock_net $clock] sinks net
  puts $out "widest_clock_net $clock $sinks $net"
  if {$sinks > 200} {
    set tree 0
  }
}
puts $out "clock_tree $tree"

if {$tree} {
  set_propagated_clock [all_clocks]
  foreach clock $::env(CLOCK_NAMES) {
    lassign [clock_arrival_range $clock] flops latest latest_pin earliest earliest_pin
    puts $out [format "flops %s %d" $clock $flops]
    puts $out [format "insertion %s %.1f %s" $clock $latest $latest_pin]
    puts $out [format "skew %s %.1f %s %s" $clock [expr {$latest - $earliest}] $earliest_pin $latest_pin]
  }
}
puts $out "end"
close $out
