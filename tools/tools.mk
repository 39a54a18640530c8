THREADS ?= 4
PYTHON ?= python3

# tools
GATESYN := gatesyn
LAYPNR_EXE := $(shell command -v laypnr)
LAYPNR := $(LAYPNR_EXE) -exit -no_init -no_splash -threads $(THREADS)
# the layout tool that the flow's stages run in
PNR ?= $(LAYPNR)
POPPY_SIM := poppy sim
POPPY_VERILATE := poppy verilate
EQCHECK := eqcheck

# sources
RTL_DIR ?= rtl
RTL_FILES ?= $(RTL_DIR)/hmr_pkg.sv $(filter-out $(RTL_DIR)/hmr_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# technology set-up
SETUP_DIR := build/setup

.PHONY: setup
setup:
	$(PYTHON) setup/make_setup.py --out $(SETUP_DIR)

$(SETUP_DIR)/setup.tcl $(SETUP_DIR)/setup.mk &: setup/make_setup.py
	$(PYTHON) setup/make_setup.py --out $(SETUP_DIR)

-include $(SETUP_DIR)/setup.mk

# synthesis, flat netlist with unit prefixes
SLICE_SYNTH := build/hmr_slice/synth
ENGINE_SYNTH := build/hmr_engine/synth

.PHONY: synth-slice synth-engine
synth-slice: $(SLICE_SYNTH)/hmr_slice.v
synth-engine: $(ENGINE_SYNTH)/hmr_engine.v

$(SLICE_SYNTH)/hmr_slice.v: $(RTL_FILES) constraints/hmr_slice_func.sdc tools/synth.tcl $(SETUP_DIR)/setup.tcl
	mkdir -p $(SLICE_SYNTH)
	$(GATESYN) tools/synth.tcl -top hmr_slice -resets "rst_n ring_rst_n" -threads $(THREADS) \
	  -setup $(SETUP_DIR) -sdc constraints/hmr_slice_func.sdc -out $(SLICE_SYNTH) -stages $(SLICE_SYNTH)/stages \
	  $(RTL_FILES) > $(SLICE_SYNTH)/synth.log 2>&1 || { tail -40 $(SLICE_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SLICE_SYNTH)/synth.log
	cat $(SLICE_SYNTH)/cells.txt $(SLICE_SYNTH)/timing.txt

# the constraints that synthesis writes beside each netlist
$(SLICE_SYNTH)/hmr_slice.sdc: $(SLICE_SYNTH)/hmr_slice.v ;
$(ENGINE_SYNTH)/hmr_engine.sdc: $(ENGINE_SYNTH)/hmr_engine.v ;

# the slice is a black box here, timed by its ports until its views exist
$(ENGINE_SYNTH)/hmr_engine.v: $(RTL_FILES) constraints/hmr_engine_func.sdc tools/synth.tcl $(SETUP_DIR)/setup.tcl
	mkdir -p $(ENGINE_SYNTH)
	$(GATESYN) tools/synth.tcl -top hmr_engine -blackbox hmr_slice -threads $(THREADS) \
	  -setup $(SETUP_DIR) -sdc constraints/hmr_engine_func.sdc -out $(ENGINE_SYNTH) \
	  $(RTL_FILES) > $(ENGINE_SYNTH)/synth.log 2>&1 || { tail -40 $(ENGINE_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ENGINE_SYNTH)/synth.log
	cat $(ENGINE_SYNTH)/cells.txt $(ENGINE_SYNTH)/timing.txt

# equivalence of the placed slice netlist, chains stitched and repaired, with its RTL
SLICE_EQ := build/hmr_slice/eq
SLICE_EQ_NETLIST ?= build/hmr_slice/pnr/3_place.v
SCAN_OUTPUTS := scan_out scan_ring_out

.PHONY: eq-slice
eq-slice: $(SLICE_EQ_NETLIST)
	rm -rf $(SLICE_EQ)
	mkdir -p $(SLICE_EQ)/in
	$(GATESYN) ref --top hmr_slice $(addprefix --lib ,$(SETUP_SS_LIBS) $(SETUP_MACRO_LIBS)) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(SLICE_EQ)/in/ref.found -o $(SLICE_EQ)/in/ref.v $(RTL_FILES)
	$(PYTHON) tools/eqcheck_job.py --top hmr_slice --netlist $(SLICE_EQ_NETLIST) --reference $(SLICE_EQ)/in/ref.v \
	  --stages $(SLICE_SYNTH)/stages --job $(SLICE_EQ)/job.yaml $(addprefix --lib ,$(SETUP_SS_LIBS) $(SETUP_MACRO_LIBS)) \
	  --clock clk --clock ring_clk --hold scan_en=0 $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(SLICE_EQ)/in/ref.found && echo --dont-care) \
	  --threads $(THREADS)
	cd $$(realpath $(SLICE_EQ)) && start=$$(date +%s) && \
	  { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	    echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status; }

# the same proof on a netlist with one AND gate turned into an OR, which must end NOT-EQUIVALENT
SLICE_EQ_CASE := build/hmr_slice/eq-case

.PHONY: eq-slice-case
eq-slice-case: $(SLICE_EQ_NETLIST)
	mkdir -p $(SLICE_EQ_CASE)-input
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $< > $(SLICE_EQ_CASE)-input/hmr_slice.v
	! cmp -s $< $(SLICE_EQ_CASE)-input/hmr_slice.v
	! $(MAKE) --no-print-directory eq-slice SLICE_EQ=$(SLICE_EQ_CASE) SLICE_EQ_NETLIST=$(SLICE_EQ_CASE)-input/hmr_slice.v
	grep -q 'Verdict: NOT-EQUIVALENT' $(SLICE_EQ_CASE)/run.log
