set flow_step views
source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
set view_db $::env(FLOW_OUT)/3_place.odb
if {[info exists ::env(FLOW_VIEW_DB)]} {
  set view_db $::env(FLOW_VIEW_DB)
}
read_db $view_db

# the model would count the driving cell of the clock port into every arc, so the views
# are timed from a copy of the constraints without set_driving_cell
set source_sdc [open $::env(FLOW_SDC)]
set view_sdc [open $::env(FLOW_OUT)/views.sdc w]
foreach line [split [read $source_sdc] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc

# a routed database is timed on its extracted wires and behind its clock tree
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] != "NULL" && ![$net isSpecial]} {
    set routed 1
    break
  }
}
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_OUT)/views.sdc
source $setup_rc
if {$routed} {
  extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
  write_spef $::env(FLOW_OUT)/$::env(FLOW_DESIGN)_$kit_corner.spef
  read_spef $::env(FLOW_OUT)/$::env(FLOW_DESIGN)_$kit_corner.spef
} else {
  estimate_parasitics -placement
}

# one corner in this session, with the abstract written once
write_timing_model -library_name $::env(FLOW_DESIGN)_$kit_corner $::env(FLOW_OUT)/$::env(FLOW_DESIGN)_$kit_corner.lib
if {$kit_corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/$::env(FLOW_DESIGN).lef
}

# clock pin edges, which sign-off holds to its limit at the typical corner
if {$routed} {
  set slowest 0.0
  foreach pin [all_registers -clock_pins] {
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
  }
  set slew_file [open $::env(FLOW_OUT)/clock_slew_$kit_corner.txt w]
  puts $slew_file [format "slowest clock pin edge %.1f ps" $slowest]
  close $slew_file
}
