SHELL := /bin/bash
.DEFAULT_GOAL := test

include tools/tools.mk
include flow/flow.mk
include formal/model.mk
include tools/checks.mk
include scripts/checks.mk

SIGNOFF := signoff
LEVELS := hmr_slice hmr_engine

# The two levels' function checks run beside each other and beside the layout steps under
# make -j3. The engine's mutants take longest, so the engine gets the larger share, and with
# the layout steps at THREADS no more than 14 of the 15 cores are busy.
FUNCTION_JOBS_SLICE ?= 4
FUNCTION_JOBS_ENGINE ?= 6
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# sources, benches, coverage and mutants at both levels, with the lock
.PHONY: function function-slice function-engine
function: function-slice function-engine

function-slice:
	$(SIGNOFF) run signoff/hmr_slice.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS_SLICE) --out build/signoff/hmr_slice.function

function-engine:
	$(SIGNOFF) run signoff/hmr_engine.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS_ENGINE) --out build/signoff/hmr_engine.function

# the slice's line rate at the least, the planned and a deep skid buffer, beside the default depth that
# the function checks run, with packets at the port's own pace and with a MAC's fixed gaps at every
# skew of blue behind red from 0 to 7 cycles
BENCH_DEPTHS ?= 2 4 8
BENCH_DEPTH_RUNS ?= line_rate line_rate_gaps
.PHONY: bench-depths
bench-depths:
	rm -rf $(BENCH_DIR)/depths
	mkdir -p $(BENCH_DIR)/depths
	status=0; \
	for depth in $(BENCH_DEPTHS); do \
	  for run in $(BENCH_DEPTH_RUNS); do \
	    log=$(BENCH_DIR)/depths/$${run}_$$depth.log; \
	    timeout $(CHECK_TIMEOUT) $(call CHECK_SIM_BENCH_DEPTH,$$depth) hmr_slice_tb $(call bench_sources,slice) \
	      $(CHECK_MACRO_MODELS) +test=$$run > $$log 2>&1 || { $(CHECK_SIM_ERRORS) $$log; status=1; }; \
	    grep "^$$run:" $$log; \
	    grep -q '^BENCH PASS' $$log || { echo "skid depth $$depth: $$run failed"; status=1; }; \
	  done; \
	done; \
	exit $$status

# the runs that hold copies for busy ports near a full buffer, with the benches' monitor of a
# copy's wait for its record cell, which the sign-off bench compiles out because it reads inside
# the design; after bench-depths, so that no two simulations start together
BENCH_RECORD_RUNS_SLICE ?= busy_backlog busy_free_ports busy_last_cells buffer last_cells
BENCH_RECORD_RUNS_ENGINE ?= stalled_port busy_free_ports busy_last_cells fill
.PHONY: bench-records
bench-records: | bench-depths
	rm -rf $(BENCH_DIR)/records
	mkdir -p $(BENCH_DIR)/records
	status=0; \
	for level in slice engine; do \
	  if [ $$level = slice ]; then runs="$(BENCH_RECORD_RUNS_SLICE)"; sources="$(call bench_sources,slice)"; \
	  else runs="$(BENCH_RECORD_RUNS_ENGINE)"; sources="$(call bench_sources,engine)"; fi; \
	  for run in $$runs; do \
	    log=$(BENCH_DIR)/records/$${level}_$$run.log; \
	    timeout $(CHECK_TIMEOUT) $(CHECK_SIM_BENCH) hmr_$${level}_tb $$sources \
	      $(CHECK_MACRO_MODELS) +test=$$run > $$log 2>&1 || { $(CHECK_SIM_ERRORS) $$log; status=1; }; \
	    grep "longest wait to join" $$log | tail -1; \
	    grep -q '^BENCH PASS' $$log || { echo "$$level $$run failed"; status=1; }; \
	  done; \
	done; \
	exit $$status

# bench runs that fail on the RTL as it stands, kept out of the design's list of runs
# because the sign-off bench needs every listed run to pass; each is an open item of the README.
# RUN@DEPTH runs at that skid depth.
BENCH_MISSES ?= handover_order
.PHONY: bench-misses
bench-misses:
	rm -rf $(BENCH_DIR)/misses
	mkdir -p $(BENCH_DIR)/misses
	status=0; \
	for miss in $(BENCH_MISSES); do \
	  run=$${miss%@*}; \
	  log=$(BENCH_DIR)/misses/$${miss/@/_}.log; \
	  if [ "$$run" = "$$miss" ]; then \
	    timeout $(CHECK_TIMEOUT) $(CHECK_SIM_BENCH) hmr_slice_tb $(call bench_sources,slice) \
	      $(CHECK_MACRO_MODELS) +test=$$run > $$log 2>&1 || status=1; \
	  else \
	    timeout $(CHECK_TIMEOUT) $(call CHECK_SIM_BENCH_DEPTH,$${miss#*@}) hmr_slice_tb $(call bench_sources,slice) \
	      $(CHECK_MACRO_MODELS) +test=$$run > $$log 2>&1 || status=1; \
	  fi; \
	  echo "$$miss:"; \
	  grep '^BENCH FAIL' $$log | head -3; \
	  grep -q '^BENCH PASS' $$log || { echo "$$miss: still fails"; status=1; }; \
	done; \
	exit $$status

# constraints and taps before routing
.PHONY: early early-slice early-engine
early: early-slice early-engine

early-slice: $(SLICE_PNR)/3_place.odb
	$(SIGNOFF) run signoff/hmr_slice.toml --early $(SLICE_PNR)/3_place.def -j $(THREADS)

# the slice as placed, so paths into and out of the slices are judged
early-engine: $(ENGINE_SYNTH)/hmr_engine.v $(SLICE_PNR)/hmr_slice.lef
	$(SIGNOFF) run signoff/hmr_engine.toml --early $(ENGINE_SYNTH)/hmr_engine.v -D slice_views=$(SLICE_PNR) -j $(THREADS)

# what every landing runs, the function checks first so that make -j starts them at once
.PHONY: test
test: function-engine function-slice bench-depths bench-records place-slice check-slice eq-slice views-slice early-slice synth-engine early-engine

# hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
.PHONY: handoff
handoff: gds-slice views-final-slice gds-engine views-final-engine

# every level from a clean checkout to GDS, then sign-off and the own checks on the routed layouts.
# The pending list is empty, so the run applies the release bars (an open item fails); set
# SIGNOFF_FLAGS= for a plain whole run while an item stands pending. One level at a time, since
# a whole run needs up to 36 GB; 14 of the 15 cores.
SIGNOFF_JOBS ?= 14
SIGNOFF_FLAGS ?= --release
.PHONY: signoff checks-routed
signoff: handoff
	$(SIGNOFF) run signoff/hmr_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/hmr_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) checks-routed

checks-routed:
	python3 scripts/check_layout.py --setup $(FLOW_SETUP) --def $(SLICE_PNR)/final.def --settings flow/slice/settings.tcl --limits signoff/hmr_slice.limits.toml --finished
	$(MAKE) scan-slice SCAN_DB=$(SLICE_PNR)/final.odb
	$(MAKE) scan-engine SCAN_ENGINE_DB=$(ENGINE_PNR)/final.odb
	$(MAKE) xcheck-slice xcheck-engine
	$(MAKE) flat-timing FLAT_SLICE_DB=$(SLICE_PNR)/final.odb FLAT_ENGINE_DB=$(ENGINE_PNR)/final.odb \
	  FLAT_SLICE_SPEF=$(SLICE_VIEWS)/hmr_slice_ss.spef FLAT_ENGINE_SPEF=$(ENGINE_PNR)/final_ss.spef FLAT_SLICE_VIEWS=$(SLICE_VIEWS)
	$(MAKE) slvt-count SLVT_INPUTS="$(SLICE_PNR)/final.def $(ENGINE_PNR)/final.def"
	$(MAKE) clock-report CLOCK_DB=$(SLICE_PNR)/final.odb CLOCK_SPEF=$(SLICE_VIEWS)/hmr_slice_ss.spef
	$(MAKE) ir-sum
