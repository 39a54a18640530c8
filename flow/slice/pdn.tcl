set flow_step pdn
source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
source flow/common/query.tcl
read_db $::env(FLOW_OUT)/1_floorplan.odb
source flow/common/constraints.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps over the core, supply pins on the top strap layer
define_pdn_grid -name core -pins $routing(supply_pins)
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) -pitch $pdn(m6_pitch) -offset $pdn(m6_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros' M4 supply bars join the M5 straps above them
define_pdn_grid -name macros -macro -cells $kit(macros) -orient {R0 MY} -halo [lrepeat 4 $macros(halo)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# every supply pin on a net and each net in one piece
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(FLOW_OUT)/2_pdn.odb
write_def $::env(FLOW_OUT)/2_pdn.def
set chains_stitched 0
source flow/common/check_setup.tcl
source flow/common/report_stage.tcl
