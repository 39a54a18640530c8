set flow_step floorplan
source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
source flow/common/query.tcl
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_DESIGN)

# areas of the netlist
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  lassign [master_size $inst] width height
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# scan twins are wider than the flops they replace
set scan_area 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  foreach {plain twin} $scan(swap) {
    if {[string match ${plain}_* $name]} {
      set twin_master [$db findMaster [string map [list $plain $twin] $name]]
      set extra [expr {[$twin_master getWidth] - [[$inst getMaster] getWidth]}]
      set scan_area [expr {$scan_area + [to_microns $extra] * [to_microns [[$inst getMaster] getHeight]]}]
    }
  }
}

# middle row sets the width
set site [[[$db findMaster $kit(tap)] getLib] findSite $kit(site)]
set site_width [to_microns [$site getWidth]]
set row_height [to_microns [$site getHeight]]
lassign [master_size [find_macro $macros(merge_state)]] merge_state_width merge_state_height
lassign [master_size [find_macro $macros(replication_list)]] replication_width replication_height
lassign [master_size [find_macro [lindex $macros(banks) 0]]] bank_width bank_height
lassign [master_size [find_macro $macros(descriptors)]] descriptors_width descriptors_height
lassign [master_size [find_macro $macros(wheel)]] wheel_width wheel_height
set west_width [expr {max($merge_state_width, $replication_width)}]
set east_width [expr {max($descriptors_width, $wheel_width)}]
set core_width [expr {$west_width + $macros(west_channel) + 4 * $bank_width + 2 * $macros(bank_channel) + $macros(pair_gap) + $macros(east_channel) + $east_width}]
set core_width [snap_up $core_width $site_width]

# height from the final utilization
set final_cell_area [expr {($cell_area + $scan_area) * $floorplan(growth)}]
set core_height [expr {($macro_area + $final_cell_area / $floorplan(utilization)) / $core_width}]
set south_macro_height 0.0
foreach {pattern position} $macros(south_row) {
  set south_macro_height [expr {max($south_macro_height, [lindex [master_size [find_macro $pattern]] 1])}]
}
set least_height [expr {$bank_height + $south_macro_height + 4 * $macros(halo) + 4 * $row_height}]
set core_height [snap_up [expr {max($core_height, $least_height)}] $row_height]
set south_height [expr {($core_height - $bank_height) * (1.0 - $floorplan(north_share))}]
set south_height [snap_up [expr {max($south_height, $south_macro_height + 2 * $macros(halo) + 2 * $row_height)}] $row_height]
puts [format "floorplan: cells %.0f um2, scan %.0f um2, macros %.0f um2, core %.3f x %.3f um" $cell_area $scan_area $macro_area $core_width $core_height]

# die and rows
set core_offset $floorplan(core_margin)
set die_width [expr {$core_width + 2 * $core_offset}]
set die_height [expr {$core_height + 2 * $core_offset}]
initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_offset $core_offset [expr {$core_offset + $core_width}] [expr {$core_offset + $core_height}]]
source $kit(platform)/openRoad/make_tracks.tcl
set_routing_layers -signal $routing(signal) -clock $routing(clock)

source flow/slice/macros.tcl

tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $kit(tap) \
  -endcap_master $kit(tap) \
  -halo_width_x $macros(halo) \
  -halo_width_y $macros(halo)

source flow/common/pins.tcl
source flow/common/scan_swap.tcl
source flow/common/constraints.tcl
set chains_stitched 0
source flow/common/check_setup.tcl

write_db $::env(FLOW_OUT)/1_floorplan.odb
write_def $::env(FLOW_OUT)/1_floorplan.def
source flow/common/report_stage.tcl
