FLOW_THREADS ?= 4
FLOW_SETUP ?= build/setup/setup.tcl
# with 0 a stage that misses its timing floor is reported as failed and the flow goes on
FLOW_TIMING_GATE ?= 1
# options that only the layout tool of tools/ knows
FLOW_HOOKS ?= tools/pnr_hooks.tcl
SLICE_NETLIST ?= build/hmr_slice/synth/hmr_slice.v
SLICE_SDC ?= build/hmr_slice/synth/hmr_slice.sdc
SLICE_PNR ?= build/hmr_slice/pnr
ENGINE_NETLIST ?= build/hmr_engine/synth/hmr_engine.v
ENGINE_SDC ?= build/hmr_engine/synth/hmr_engine.sdc
ENGINE_PNR ?= build/hmr_engine/pnr
# the slice views that a stage reads, the placed ones unless a level names others
FLOW_SLICE_VIEWS = $(SLICE_PNR)

FLOW_COMMON := $(FLOW_SETUP) flow/flow.mk flow/common/settings_digest.tcl flow/common/kit.tcl flow/common/query.tcl flow/common/constraints.tcl flow/common/layer_rc.tcl flow/common/sheet_resistance.tcl flow/common/check_setup.tcl flow/common/report_stage.tcl

# a stage reruns only when the checksums of its inputs or of its own settings change,
# whatever their dates (arguments are the settings file and the arrays the stage reads)
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out flow-always,$^); FLOW_SLICE_VIEWS=$(FLOW_SLICE_VIEWS) tclsh flow/common/settings_digest.tcl $(1) $(2); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# stage script, design, settings, netlist, constraints, output folder
define flow_run
	$(if $(PNR),,$(error PNR names no layout tool, see tools/tools.mk))
	@mkdir -p $(6)/logs
	FLOW_DESIGN=$(2) FLOW_SETTINGS=$(3) FLOW_NETLIST=$(4) FLOW_SDC=$(5) FLOW_OUT=$(6) FLOW_CORNER=$(or $(7),ss) \
	FLOW_SETUP=$(FLOW_SETUP) FLOW_SLICE_VIEWS=$(FLOW_SLICE_VIEWS) FLOW_THREADS=$(FLOW_THREADS) FLOW_TIMING_GATE=$(FLOW_TIMING_GATE) FLOW_HOOKS=$(FLOW_HOOKS) \
	$(PNR) $(1) > $(6)/logs/$(basename $(notdir $(1)))$(if $(7),_$(7)).log 2>&1 \
	  || { tail -n 30 $(6)/logs/$(basename $(notdir $(1)))$(if $(7),_$(7)).log; rm -f $@; exit 1; }
endef

.PHONY: flow-always place-slice place-engine views-slice check-slice check-engine pictures-slice pictures-engine
flow-always:

# slice
$(SLICE_PNR)/floorplan.inputs: $(FLOW_COMMON) flow/common/pins.tcl flow/common/scan_swap.tcl flow/slice/floorplan.tcl flow/slice/macros.tcl $(SLICE_NETLIST) $(SLICE_SDC) flow-always
	$(call flow_stamp,flow/slice/settings.tcl,kit floorplan routing macros pins scan margin)
$(SLICE_PNR)/1_floorplan.odb: $(SLICE_PNR)/floorplan.inputs
	$(call flow_run,flow/slice/floorplan.tcl,hmr_slice,flow/slice/settings.tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_PNR))

$(SLICE_PNR)/pdn.inputs: $(FLOW_COMMON) flow/slice/pdn.tcl $(SLICE_SDC) $(SLICE_PNR)/1_floorplan.odb flow-always
	$(call flow_stamp,flow/slice/settings.tcl,kit routing macros pdn scan margin)
$(SLICE_PNR)/2_pdn.odb: $(SLICE_PNR)/pdn.inputs
	$(call flow_run,flow/slice/pdn.tcl,hmr_slice,flow/slice/settings.tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_PNR))

$(SLICE_PNR)/place.inputs: $(FLOW_COMMON) flow/common/scan_stitch.tcl flow/common/place.tcl $(SLICE_SDC) $(SLICE_PNR)/2_pdn.odb flow-always
	$(call flow_stamp,flow/slice/settings.tcl,kit routing scan place margin)
$(SLICE_PNR)/3_place.odb: $(SLICE_PNR)/place.inputs
	$(call flow_run,flow/common/place.tcl,hmr_slice,flow/slice/settings.tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_PNR))

$(SLICE_PNR)/views.inputs: $(FLOW_COMMON) flow/common/views.tcl $(SLICE_SDC) $(SLICE_PNR)/3_place.odb flow-always
	$(call flow_stamp,flow/slice/settings.tcl,kit views)
# one corner a session, since a view written with several loaded takes the slow clock-to-output
$(SLICE_PNR)/hmr_slice.lef: $(SLICE_PNR)/views.inputs
	$(call flow_run,flow/common/views.tcl,hmr_slice,flow/slice/settings.tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_PNR),ss)
	$(call flow_run,flow/common/views.tcl,hmr_slice,flow/slice/settings.tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_PNR),tt)
	$(call flow_run,flow/common/views.tcl,hmr_slice,flow/slice/settings.tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_PNR),ff)

$(SLICE_PNR)/hmr_slice_ss.lib $(SLICE_PNR)/hmr_slice_tt.lib $(SLICE_PNR)/hmr_slice_ff.lib: $(SLICE_PNR)/hmr_slice.lef ;

$(SLICE_PNR)/3_place.v: $(SLICE_PNR)/3_place.odb ;

place-slice: $(SLICE_PNR)/3_place.odb
views-slice: $(SLICE_PNR)/hmr_slice.lef

check-slice: $(SLICE_PNR)/3_place.odb
	python3 scripts/check_layout.py --setup $(FLOW_SETUP) --def $(SLICE_PNR)/3_place.def --settings flow/slice/settings.tcl --limits signoff/hmr_slice.limits.toml

pictures-slice: $(SLICE_PNR)/3_place.odb
	PICTURE_DEF=$(SLICE_PNR)/3_place.def PICTURE_PNG=$(SLICE_PNR)/hmr_slice_place.png PICTURE_SETUP=$(FLOW_SETUP) PICTURE_LEFS= \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui scripts/picture.tcl

# engine, with the routed slice as a hard macro
SLICE_VIEWS ?= $(SLICE_PNR)/final
$(ENGINE_PNR)/%: private FLOW_SLICE_VIEWS = $(SLICE_VIEWS)
$(ENGINE_PNR)/floorplan.inputs: $(FLOW_COMMON) flow/common/pins.tcl flow/common/scan_swap.tcl flow/engine/floorplan.tcl $(ENGINE_NETLIST) $(ENGINE_SDC) $(SLICE_VIEWS)/hmr_slice.lef $(SLICE_VIEWS)/hmr_slice_ss.lib flow-always
	$(call flow_stamp,flow/engine/settings.tcl,kit floorplan routing macros pins scan pdn margin)
$(ENGINE_PNR)/1_floorplan.odb: $(ENGINE_PNR)/floorplan.inputs
	$(call flow_run,flow/engine/floorplan.tcl,hmr_engine,flow/engine/settings.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC),$(ENGINE_PNR))

$(ENGINE_PNR)/pdn.inputs: $(FLOW_COMMON) flow/engine/pdn.tcl $(ENGINE_SDC) $(ENGINE_PNR)/1_floorplan.odb flow-always
	$(call flow_stamp,flow/engine/settings.tcl,kit routing macros pdn scan margin)
$(ENGINE_PNR)/2_pdn.odb: $(ENGINE_PNR)/pdn.inputs
	$(call flow_run,flow/engine/pdn.tcl,hmr_engine,flow/engine/settings.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC),$(ENGINE_PNR))

$(ENGINE_PNR)/place.inputs: $(FLOW_COMMON) flow/common/scan_stitch.tcl flow/engine/place.tcl $(ENGINE_SDC) $(ENGINE_PNR)/2_pdn.odb $(SLICE_VIEWS)/hmr_slice_ss.lib flow-always
	$(call flow_stamp,flow/engine/settings.tcl,kit routing scan place macros repair margin)
$(ENGINE_PNR)/3_place.odb: $(ENGINE_PNR)/place.inputs
	$(call flow_run,flow/engine/place.tcl,hmr_engine,flow/engine/settings.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC),$(ENGINE_PNR))

place-engine: $(ENGINE_PNR)/3_place.odb

check-engine: $(ENGINE_PNR)/3_place.odb
	FLOW_SLICE_VIEWS=$(SLICE_VIEWS) python3 scripts/check_layout.py --setup $(FLOW_SETUP) --def $(ENGINE_PNR)/3_place.def --settings flow/engine/settings.tcl --limits signoff/hmr_engine.limits.toml

pictures-engine: $(ENGINE_PNR)/3_place.odb
	PICTURE_DEF=$(ENGINE_PNR)/3_place.def PICTURE_PNG=$(ENGINE_PNR)/hmr_engine_place.png PICTURE_SETUP=$(FLOW_SETUP) PICTURE_LEFS=$(SLICE_VIEWS)/hmr_slice.lef \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui flow/engine/picture.tcl

# slice from the tree to the GDS
SLICE_STAGE := flow/slice/corners.tcl flow/slice/report_clock.tcl flow/common/report_hold.tcl $(FLOW_HOOKS)

.PHONY: cts-slice route-slice eco-slice final-slice gds-slice views-final-slice
$(SLICE_PNR)/cts.inputs: $(FLOW_COMMON) $(SLICE_STAGE) flow/slice/cts.tcl $(SLICE_SDC) $(SLICE_PNR)/3_place.odb flow-always
	$(call flow_stamp,flow/slice/settings.tcl,kit routing scan cts repair margin)
$(SLICE_PNR)/4_cts.odb: $(SLICE_PNR)/cts.inputs
	$(call flow_run,flow/slice/cts.tcl,hmr_slice,flow/slice/settings.tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_PNR))

# global and detailed routing in one stage, as route(global_stage) says
$(SLICE_PNR)/route.inputs: $(FLOW_COMMON) $(SLICE_STAGE) flow/common/stage.tcl flow/common/route.tcl $(SLICE_SDC) $(SLICE_PNR)/4_cts.odb flow-always
	$(call flow_stamp,flow/slice/settings.tcl,kit routing scan macros cts repair route margin)
$(SLICE_PNR)/5_route.odb: $(SLICE_PNR)/route.inputs
	$(call flow_run,flow/common/route.tcl,hmr_slice,flow/slice/settings.tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_PNR))

$(SLICE_PNR)/eco.inputs: $(FLOW_COMMON) $(SLICE_STAGE) flow/common/stage.tcl flow/common/eco.tcl $(SLICE_SDC) $(SLICE_PNR)/5_route.odb flow-always
	$(call flow_stamp,flow/slice/settings.tcl,kit routing scan macros cts repair route margin)
$(SLICE_PNR)/6_eco.odb: $(SLICE_PNR)/eco.inputs
	$(call flow_run,flow/common/eco.tcl,hmr_slice,flow/slice/settings.tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_PNR))

$(SLICE_PNR)/final.inputs: $(FLOW_COMMON) $(SLICE_STAGE) flow/common/stage.tcl flow/common/finish.tcl $(SLICE_SDC) $(SLICE_PNR)/6_eco.odb flow-always
	$(call flow_stamp,flow/slice/settings.tcl,kit routing scan macros cts finish pdn route margin)
$(SLICE_PNR)/final.odb: $(SLICE_PNR)/final.inputs
	$(call flow_run,flow/common/finish.tcl,hmr_slice,flow/slice/settings.tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_PNR))
$(SLICE_PNR)/final.def $(SLICE_PNR)/final.v: $(SLICE_PNR)/final.odb ;

# the kit cells' layouts merged into the routed DEF, memories as empty black boxes
SLICE_GDS ?= build/hmr_slice/final.gds
$(SLICE_GDS): $(SLICE_PNR)/final.def flow/common/gds.py $(FLOW_SETUP)
	klayout -zz -r flow/common/gds.py -rd setup=$(FLOW_SETUP) -rd def_file=$(SLICE_PNR)/final.def -rd gds=$@ \
	  > $(SLICE_PNR)/logs/gds.log 2>&1 || { tail -n 30 $(SLICE_PNR)/logs/gds.log; rm -f $@; exit 1; }

# hand-off views of the routed slice, one corner a session
SLICE_FINAL_VIEWS := $(SLICE_PNR)/final
$(SLICE_FINAL_VIEWS)/views.inputs: $(FLOW_COMMON) flow/common/views.tcl $(SLICE_SDC) $(SLICE_PNR)/final.odb flow-always
	$(call flow_stamp,flow/slice/settings.tcl,kit views)
$(SLICE_FINAL_VIEWS)/hmr_slice.lef: export FLOW_VIEW_DB = $(SLICE_PNR)/final.odb
$(SLICE_FINAL_VIEWS)/hmr_slice.lef: $(SLICE_FINAL_VIEWS)/views.inputs
	$(call flow_run,flow/common/views.tcl,hmr_slice,flow/slice/settings.tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_FINAL_VIEWS),ss)
	$(call flow_run,flow/common/views.tcl,hmr_slice,flow/slice/settings.tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_FINAL_VIEWS),tt)
	$(call flow_run,flow/common/views.tcl,hmr_slice,flow/slice/settings.tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_FINAL_VIEWS),ff)

# the session that writes the LEF writes the slow view, and the next two the others
$(SLICE_FINAL_VIEWS)/hmr_slice_ss.lib $(SLICE_FINAL_VIEWS)/hmr_slice_tt.lib $(SLICE_FINAL_VIEWS)/hmr_slice_ff.lib: $(SLICE_FINAL_VIEWS)/hmr_slice.lef ;

cts-slice: $(SLICE_PNR)/4_cts.odb
route-slice: $(SLICE_PNR)/5_route.odb
eco-slice: $(SLICE_PNR)/6_eco.odb
final-slice: $(SLICE_PNR)/final.odb
gds-slice: $(SLICE_GDS)
views-final-slice: $(SLICE_FINAL_VIEWS)/hmr_slice.lef

# engine from the tree to the GDS
ENGINE_STAGE := flow/engine/corners.tcl flow/engine/report_clock.tcl flow/common/report_hold.tcl $(FLOW_HOOKS) $(SLICE_VIEWS)/hmr_slice_ss.lib $(SLICE_VIEWS)/hmr_slice_ff.lib

.PHONY: cts-engine global-route-engine route-engine eco-engine final-engine gds-engine
$(ENGINE_PNR)/cts.inputs: $(FLOW_COMMON) $(ENGINE_STAGE) flow/engine/cts.tcl $(ENGINE_SDC) $(ENGINE_PNR)/3_place.odb flow-always
	$(call flow_stamp,flow/engine/settings.tcl,kit routing scan macros cts repair margin)
$(ENGINE_PNR)/4_cts.odb: $(ENGINE_PNR)/cts.inputs
	$(call flow_run,flow/engine/cts.tcl,hmr_engine,flow/engine/settings.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC),$(ENGINE_PNR))

$(ENGINE_PNR)/global_route.inputs: $(FLOW_COMMON) $(ENGINE_STAGE) flow/common/stage.tcl flow/common/global_route.tcl $(ENGINE_SDC) $(ENGINE_PNR)/4_cts.odb flow-always
	$(call flow_stamp,flow/engine/settings.tcl,kit routing scan macros cts repair route margin)
$(ENGINE_PNR)/5_global_route.odb: $(ENGINE_PNR)/global_route.inputs
	$(call flow_run,flow/common/global_route.tcl,hmr_engine,flow/engine/settings.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC),$(ENGINE_PNR))

$(ENGINE_PNR)/route.inputs: $(FLOW_COMMON) $(ENGINE_STAGE) flow/common/stage.tcl flow/common/route.tcl $(ENGINE_SDC) $(ENGINE_PNR)/5_global_route.odb flow-always
	$(call flow_stamp,flow/engine/settings.tcl,kit routing scan macros cts repair route margin)
$(ENGINE_PNR)/6_route.odb: $(ENGINE_PNR)/route.inputs
	$(call flow_run,flow/common/route.tcl,hmr_engine,flow/engine/settings.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC),$(ENGINE_PNR))

$(ENGINE_PNR)/eco.inputs: $(FLOW_COMMON) $(ENGINE_STAGE) flow/common/stage.tcl flow/common/eco.tcl flow/engine/band_retune.tcl $(ENGINE_SDC) $(ENGINE_PNR)/6_route.odb flow-always
	$(call flow_stamp,flow/engine/settings.tcl,kit routing scan macros cts repair route margin)
$(ENGINE_PNR)/7_eco.odb: $(ENGINE_PNR)/eco.inputs
	$(call flow_run,flow/common/eco.tcl,hmr_engine,flow/engine/settings.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC),$(ENGINE_PNR))

$(ENGINE_PNR)/final.inputs: $(FLOW_COMMON) $(ENGINE_STAGE) flow/common/stage.tcl flow/common/finish.tcl $(ENGINE_SDC) $(ENGINE_PNR)/7_eco.odb flow-always
	$(call flow_stamp,flow/engine/settings.tcl,kit routing scan macros cts finish pdn route margin)
$(ENGINE_PNR)/final.odb: $(ENGINE_PNR)/final.inputs
	$(call flow_run,flow/common/finish.tcl,hmr_engine,flow/engine/settings.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC),$(ENGINE_PNR))
$(ENGINE_PNR)/final.def $(ENGINE_PNR)/final.v: $(ENGINE_PNR)/final.odb ;

# the engine's DEF with the kit cells' layouts and the slice's GDS merged in
ENGINE_GDS ?= build/hmr_engine/final.gds
$(ENGINE_GDS): $(ENGINE_PNR)/final.def flow/common/gds.py $(FLOW_SETUP) $(SLICE_VIEWS)/hmr_slice.lef $(SLICE_GDS)
	klayout -zz -r flow/common/gds.py -rd setup=$(FLOW_SETUP) -rd def_file=$(ENGINE_PNR)/final.def -rd gds=$@ \
	  -rd block_lefs=$(SLICE_VIEWS)/hmr_slice.lef -rd block_gds=$(SLICE_GDS) \
	  > $(ENGINE_PNR)/logs/gds.log 2>&1 || { tail -n 30 $(ENGINE_PNR)/logs/gds.log; rm -f $@; exit 1; }

cts-engine: $(ENGINE_PNR)/4_cts.odb
global-route-engine: $(ENGINE_PNR)/5_global_route.odb
route-engine: $(ENGINE_PNR)/6_route.odb
eco-engine: $(ENGINE_PNR)/7_eco.odb
final-engine: $(ENGINE_PNR)/final.odb
gds-engine: $(ENGINE_GDS)

# hand-off views of the routed engine, one corner a session, each over the slices' view of
# that corner
ENGINE_FINAL_VIEWS := $(ENGINE_PNR)/final
$(ENGINE_FINAL_VIEWS)/views.inputs: $(FLOW_COMMON) flow/common/views.tcl $(ENGINE_SDC) $(ENGINE_PNR)/final.odb $(SLICE_VIEWS)/hmr_slice_ss.lib $(SLICE_VIEWS)/hmr_slice_tt.lib $(SLICE_VIEWS)/hmr_slice_ff.lib flow-always
	$(call flow_stamp,flow/engine/settings.tcl,kit views)
$(ENGINE_FINAL_VIEWS)/hmr_engine.lef: export FLOW_VIEW_DB = $(ENGINE_PNR)/final.odb
$(ENGINE_FINAL_VIEWS)/hmr_engine.lef: $(ENGINE_FINAL_VIEWS)/views.inputs
	$(call flow_run,flow/common/views.tcl,hmr_engine,flow/engine/settings.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC),$(ENGINE_FINAL_VIEWS),ss)
	$(call flow_run,flow/common/views.tcl,hmr_engine,flow/engine/settings.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC),$(ENGINE_FINAL_VIEWS),tt)
	$(call flow_run,flow/common/views.tcl,hmr_engine,flow/engine/settings.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC),$(ENGINE_FINAL_VIEWS),ff)

.PHONY: views-final-engine
views-final-engine: $(ENGINE_FINAL_VIEWS)/hmr_engine.lef

# static drop on the engine's grid, each slice fed as sign-off feeds it, in reports/ir
ENGINE_IR_STAGE ?= 2_pdn
.PHONY: ir-engine
ir-engine: export FLOW_IR_STAGE = $(ENGINE_IR_STAGE)
ir-engine: $(ENGINE_PNR)/$(ENGINE_IR_STAGE).odb
	$(call flow_run,flow/engine/ir.tcl,hmr_engine,flow/engine/settings.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC),$(ENGINE_PNR),tt)
	@grep -h -E 'Percentage drop|Worstcase IR drop' $(ENGINE_PNR)/reports/ir/$(ENGINE_IR_STAGE)_VDD.rpt $(ENGINE_PNR)/reports/ir/$(ENGINE_IR_STAGE)_VSS.rpt
