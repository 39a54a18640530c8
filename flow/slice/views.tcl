set flow_step views
source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_db $::env(FLOW_OUT)/3_place.odb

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
read_sdc $::env(FLOW_OUT)/views.sdc
source $setup_rc
estimate_parasitics -placement

# one corner in this session, with the abstract written once
write_timing_model -library_name $::env(FLOW_DESIGN)_$kit_corner $::env(FLOW_OUT)/$::env(FLOW_DESIGN)_$kit_corner.lib
if {$kit_corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/$::env(FLOW_DESIGN).lef
}
