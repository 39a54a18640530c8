set_thread_count $::env(CHECK_THREADS)
source $::env(FLOW_SETUP)
set corner $::env(FLAT_CORNER)
foreach lib [concat [set setup_${corner}_libs] $setup_macro_libs] {
  read_liberty $lib
}

# both levels, linked flat under the top
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
link_design -hier -no_black_boxes hmr_engine
read_sdc $::env(FLAT_SDC)

set out [open $::env(FLAT_REPORT) w]
puts $out "corner $corner"
puts $out "database $::env(FLAT_SOURCES)"

# parasitics of each slice instance, then of the top's own nets
set slices [get_cells -filter "ref_name == hmr_slice" *]
if {[llength $slices] != 8} {
  error "the top holds [llength $slices] slices, not eight"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}
puts $out "slice_parasitics $::env(FLAT_SLICE_PARASITICS)"
if {$::env(FLAT_ENGINE_SPEF) != ""} {
  read_spef $::env(FLAT_ENGINE_SPEF)
  puts $out "top_parasitics $::env(FLAT_ENGINE_PARASITICS)"
} else {
  puts $out "top_parasitics none"
}

# a clock net that still drives hundreds of register pins has no tree yet
source scripts/clock_arrival.tcl
set tree 1
foreach clock {clk ring_clk} {
  lassign [widest_clock_net $clock] sinks net
  puts $out "widest_clock_net $clock $sinks $net"
  if {$sinks > 200} {
    set tree 0
  }
}
puts $out "clock_tree $tree"

# The port budgets count from the registers' mean clock arrival only once the tree is marked
# built, and from the ideal edge before. The constraints are read again for that, and the
# top's wires after them, since a load set later is timed wrongly until its SPEF is read.
if {$tree} {
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  if {$::env(FLAT_ENGINE_SPEF) != ""} {
    read_spef $::env(FLAT_ENGINE_SPEF)
  }
}

proc worst {paths} {
  set slack ""
  set endpoint ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack == "" || $value < $slack} {
      set slack $value
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$slack == ""} {
    return "none"
  }
  return [format "%.1f %s" $slack $endpoint]
}

# worst slack overall and through the slices' pins
set side [expr {$corner == "ff" ? "min" : "max"}]
set check [expr {$corner == "ff" ? "hold" : "setup"}]
set slice_pins [get_pins -of_objects $slices]
puts $out "${check}_worst [worst [find_timing_paths -path_delay $side -group_path_count 1]]"
puts $out "${check}_worst_slice_pins [worst [find_timing_paths -path_delay $side -through $slice_pins -group_path_count 1]]"

# clock arrival at every flip-flop, with the late derate
if {$tree && $corner == "ss"} {
  foreach clock {clk ring_clk} {
    lassign [clock_arrival_range $clock] flops latest latest_pin earliest earliest_pin
    puts $out [format "insertion %s %.1f %s" $clock $latest $latest_pin]
    puts $out [format "skew %s %.1f %s %s" $clock [expr {$latest - $earliest}] $earliest_pin $latest_pin]
  }
}

with_output_to_variable annotation {report_parasitic_annotation}
foreach line [split $annotation \n] {
  if {[string trim $line] != ""} {
    puts $out "annotation [string trim $line]"
  }
}
puts $out "end"
close $out
