set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_SETUP)

# liberty at one corner, the slow one unless a step names another
set kit_corner ss
if {[info exists ::env(FLOW_CORNER)]} {
  set kit_corner $::env(FLOW_CORNER)
}
foreach lib [concat [set setup_${kit_corner}_libs] $setup_macro_libs $kit(extra_libs)] {
  read_liberty $lib
}

# physical views, only ahead of the first database
if {$flow_step == "floorplan"} {
  read_lef $setup_tech_lef
  foreach lef [concat $setup_cell_lefs $setup_macro_lefs $kit(extra_lefs)] {
    read_lef $lef
  }
}

set_dont_use $setup_dont_use
