set flow_step place
source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
source flow/common/query.tcl
read_db $::env(FLOW_OUT)/2_pdn.odb
source flow/common/constraints.tcl

# first placement, then chains by location
# the placer keeps cells of no group out of the band, so it adds no buffers while the groups stand
global_placement -timing_driven -density $place(density) -random_seed $place(seed) -keep_resize_below_overflow 0
source flow/common/scan_stitch.tcl
source flow/common/check_setup.tcl
global_placement -incremental -timing_driven -density $place(density) -random_seed $place(seed) -keep_resize_below_overflow 0

# band groups released
# repair and clock buffers join no group and would be pushed out of the band, so the groups
# guide global placement only
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# band cells at the slice pins
# the slices spend most of the period behind these pins, so the band cell that drives each
# one is moved right under the pin, with the buffers and inverters on the way
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $macros(slice_master)} {
    continue
  }
  foreach pin $place(pinned_drivers) {
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] - round($macros(halo) * $units) - $row_height}]
    set net [$iterm getNet]
    for {set depth 0} {$net != "NULL" && $depth < 8} {incr depth} {
      set driver "NULL"
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver == "NULL" || [$driver isFixed]} {
        break
      }
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      incr moved
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      if {[[$driver getMaster] findMTerm CLK] != "NULL" || [llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
}
puts "place: $moved band cells moved under slice pins"

# slew, load and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design

# setup repair, which the placer left out while the groups stood
repair_timing -setup -setup_margin $repair(place_setup_margin)
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(FLOW_OUT)/3_place.odb
write_def $::env(FLOW_OUT)/3_place.def
estimate_parasitics -placement
source flow/common/report_stage.tcl
