source $::env(PICTURE_SETUP)
read_lef $setup_tech_lef
foreach lef [concat $setup_cell_lefs $setup_macro_lefs [split [string trim $::env(PICTURE_LEFS)]]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# macros and cells without taps and supply shapes
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# band cells coloured by the slice position they serve, since at this scale no cell shows alone
set block [ord::get_db_block]
set positions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr positions
  }
}
for {set position 0} {$position < $positions} {incr position} {
  select -type Inst -name "u_crossbar.u_station${position}.*" -highlight $position
  select -type Inst -name "u_crossbar.g_bus*.g_position?${position}?.*" -highlight $position
}

# offscreen, save_image writes nothing unless the area is given, and it only warns, so
# the file is checked afterwards
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $microns}] [expr {double([$die yMax]) / $microns}]]
file delete -force $::env(PICTURE_PNG)
gui::fit
save_image -area $area -width 1600 $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  error "no picture written"
}
