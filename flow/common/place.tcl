set flow_step place
source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
source flow/common/query.tcl
read_db $::env(FLOW_OUT)/2_pdn.odb
source flow/common/constraints.tcl

# first placement, then chains by location
global_placement -timing_driven -density $place(density) -random_seed $place(seed)
source flow/common/scan_stitch.tcl
source flow/common/check_setup.tcl
global_placement -incremental -timing_driven -density $place(density) -random_seed $place(seed)

# slew, load and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(FLOW_OUT)/3_place.odb
write_def $::env(FLOW_OUT)/3_place.def
write_verilog -remove_cells [list $kit(tap)] $::env(FLOW_OUT)/3_place.v
estimate_parasitics -placement
source flow/common/report_stage.tcl
