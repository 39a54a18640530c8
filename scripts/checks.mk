include tools/checks.mk

CHECKS := build/checks
CHECK_TIMEOUT ?= 600
CHECK_SETUP := $(SETUP_DIR)/setup.tcl
CHECK_MACRO_MODELS := $(sort $(wildcard sim/macros/*.sv)) sim/cells/ICGx1_ASAP7_75t_R.sv

.PHONY: checks scan-slice scan-engine xcheck-slice xcheck-engine header-path held-request flat-timing slvt-count clock-report ir-sum
checks: scan-slice scan-engine xcheck-slice xcheck-engine header-path held-request flat-timing slvt-count clock-report

# scan shift through every chain of the stitched slice
SCAN_DB ?= $(SLICE_PNR)/3_place.odb
SCAN_NETLIST ?=
SCAN_DIR := $(CHECKS)/scan_slice
SCAN_SOURCE = $(or $(SCAN_NETLIST),$(SCAN_DIR)/hmr_slice.v)

scan-slice: $(CHECK_SETUP)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	$(if $(SCAN_NETLIST),,CHECK_THREADS=$(CHECK_THREADS) FLOW_SETUP=$(CHECK_SETUP) CHECK_DB=$(SCAN_DB) CHECK_NETLIST=$(SCAN_SOURCE) \
	  CHECK_SPEF= CHECK_EXTRA_LIBS= CHECK_EXTRA_LEFS= timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/write_level.tcl > $(SCAN_DIR)/write.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/write.log; echo "scan-slice: no netlist from $(SCAN_DB)"; exit 1; })
	$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_SOURCE) --chains clk scan_in scan_out --chains ring_clk scan_ring_in scan_ring_out \
	  --max-length 500 --sim-netlist $(SCAN_DIR)/simulated.v --bench $(SCAN_DIR)/scan_flush_tb.sv --report $(SCAN_DIR)/chains.rpt
	timeout $(CHECK_TIMEOUT) $(CHECK_SIM_GATES) scan_flush_tb $(SCAN_DIR)/scan_flush_tb.sv $(SCAN_DIR)/simulated.v $(CHECK_MACRO_MODELS) \
	  > $(SCAN_DIR)/flush.log 2>&1 || { tail -n 25 $(SCAN_DIR)/flush.log; echo "scan-slice: FAIL"; exit 1; }
	grep '^SCAN PASS' $(SCAN_DIR)/flush.log || { tail -n 25 $(SCAN_DIR)/flush.log; echo "scan-slice: no verdict"; exit 1; }

# scan shift through every chain of the top's own logic, with the slices as their RTL
SCAN_ENGINE_DB ?= $(ENGINE_PNR)/final.odb
SCAN_ENGINE_DIR := $(CHECKS)/scan_engine
SCAN_ENGINE_SLICE_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/hmr_slice.json'))['files']))")

.PHONY: scan-engine
scan-engine: $(CHECK_SETUP)
	rm -rf $(SCAN_ENGINE_DIR)
	mkdir -p $(SCAN_ENGINE_DIR)
	CHECK_THREADS=$(CHECK_THREADS) FLOW_SETUP=$(CHECK_SETUP) CHECK_DB=$(SCAN_ENGINE_DB) CHECK_NETLIST=$(SCAN_ENGINE_DIR)/hmr_engine.v \
	  CHECK_SPEF= CHECK_EXTRA_LIBS=$(SLICE_PNR)/final/hmr_slice_ss.lib CHECK_EXTRA_LEFS=$(SLICE_PNR)/final/hmr_slice.lef \
	  timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/write_level.tcl > $(SCAN_ENGINE_DIR)/write.log 2>&1 \
	  || { tail -n 20 $(SCAN_ENGINE_DIR)/write.log; echo "scan-engine: no netlist from $(SCAN_ENGINE_DB)"; exit 1; }
	$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_ENGINE_DIR)/hmr_engine.v --chains clk scan_in scan_out --chains ring_clk scan_ring_in scan_ring_out \
	  --max-length 500 --sim-netlist $(SCAN_ENGINE_DIR)/simulated.v --bench $(SCAN_ENGINE_DIR)/scan_flush_tb.sv --report $(SCAN_ENGINE_DIR)/chains.rpt
	timeout $(CHECK_TIMEOUT) $(CHECK_SIM_GATES) scan_flush_tb $(SCAN_ENGINE_DIR)/scan_flush_tb.sv $(SCAN_ENGINE_DIR)/simulated.v \
	  $(SCAN_ENGINE_SLICE_RTL) $(CHECK_MACRO_MODELS) > $(SCAN_ENGINE_DIR)/flush.log 2>&1 \
	  || { tail -n 25 $(SCAN_ENGINE_DIR)/flush.log; echo "scan-engine: FAIL"; exit 1; }
	grep '^SCAN PASS' $(SCAN_ENGINE_DIR)/flush.log || { tail -n 25 $(SCAN_ENGINE_DIR)/flush.log; echo "scan-engine: no verdict"; exit 1; }

# no control output unknown after reset, with idle and with random inputs
XCHECK_RTL_DIR ?= rtl
XCHECK_RTL = $(XCHECK_RTL_DIR)/hmr_pkg.sv $(filter-out %/hmr_pkg.sv,$(sort $(wildcard $(XCHECK_RTL_DIR)/*.sv)))

xcheck-slice xcheck-engine: xcheck-%:
	$(if $(wildcard $(XCHECK_RTL_DIR)/hmr_pkg.sv),,$(error no RTL in $(XCHECK_RTL_DIR)))
	rm -rf $(CHECKS)/xcheck_$*
	mkdir -p $(CHECKS)/xcheck_$*
	status=0; \
	for inputs in idle random; do \
	  timeout $(CHECK_TIMEOUT) $(CHECK_SIM_RTL) xcheck_$*_tb scripts/xcheck_$*_tb.sv $(XCHECK_RTL) $(CHECK_MACRO_MODELS) \
	    $$([ $$inputs = random ] && echo +random) > $(CHECKS)/xcheck_$*/$$inputs.log 2>&1 || status=1; \
	  grep 'XCHECK' $(CHECKS)/xcheck_$*/$$inputs.log || echo "xcheck-$*: no verdict with $$inputs inputs"; \
	  grep -q '^XCHECK PASS' $(CHECKS)/xcheck_$*/$$inputs.log || status=1; \
	done; \
	exit $$status

# the slice's header path and the ring nodes' held requests, measured inside the units in every bench run
BENCH_RTL_DIR ?= rtl
BENCH_DIR := $(CHECKS)/bench
bench_sources = $(shell $(PYTHON) -c "import json; d = json.load(open('designs/hmr_$(1).json')); \
  print(' '.join(['$(BENCH_RTL_DIR)/' + f[4:] if f.startswith('rtl/') else f for f in d['files']] + d['bench']['files']))")
bench_runs = $(shell $(PYTHON) -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('designs/hmr_$(1).json'))['bench']['plusargs']))")

# LEVEL, CHECK FILE, LOG FOLDER, TAG: every run passes and prints the check's figures
define bench_check
for run in $(call bench_runs,$(1)); do \
  log=$(3)/$${run#+test=}.log; \
  timeout $(CHECK_TIMEOUT) $(CHECK_SIM_BENCH) hmr_$(1)_tb $(call bench_sources,$(1)) $(CHECK_MACRO_MODELS) $(2) \
    $${run//,/ } > $$log 2>&1 || { $(CHECK_SIM_ERRORS) $$log; echo "$(1) $${run#+}: the run failed"; status=1; }; \
  grep -q '^BENCH PASS' $$log || { echo "$(1) $${run#+}: no BENCH PASS"; status=1; }; \
  grep '^$(4)' $$log | sed "s/^$(4) hmr_$(1)_tb.dut./$(1) $${run#+}: /" | grep . \
    || { echo "$(1) $${run#+}: no figures"; status=1; }; \
done
endef

header-path:
	$(if $(wildcard $(BENCH_RTL_DIR)/hmr_pkg.sv),,$(error no RTL in $(BENCH_RTL_DIR)))
	rm -rf $(BENCH_DIR)/header_path
	mkdir -p $(BENCH_DIR)/header_path
	status=0; \
	$(call bench_check,slice,tb/hmr_header_path_check.sv,$(BENCH_DIR)/header_path,HEADER PATH); \
	clear=$$(cat $(BENCH_DIR)/header_path/*.log | awk '/^HEADER PATH .* without contention/ {n += $$4} END {print n + 0}'); \
	pairs=$$(cat $(BENCH_DIR)/header_path/*.log | awk '/^HEADER PATH .* pairs of headers arriving together/ {n += $$4} END {print n + 0}'); \
	[ $$clear -gt 0 ] || { echo "header-path: no first copy measured without contention"; status=1; }; \
	[ $$pairs -gt 0 ] || { echo "header-path: no pair of headers measured"; status=1; }; \
	echo "HEADER PATH $$([ $$status = 0 ] && echo PASS || echo FAIL): $$clear first copies without contention, $$pairs pairs"; \
	exit $$status

held-request:
	$(if $(wildcard $(BENCH_RTL_DIR)/hmr_pkg.sv),,$(error no RTL in $(BENCH_RTL_DIR)))
	rm -rf $(BENCH_DIR)/held_request
	mkdir -p $(BENCH_DIR)/held_request/slice $(BENCH_DIR)/held_request/engine
	status=0; \
	$(call bench_check,slice,tb/hmr_held_request_check.sv,$(BENCH_DIR)/held_request/slice,HELD REQUEST); \
	$(call bench_check,engine,tb/hmr_held_request_check.sv,$(BENCH_DIR)/held_request/engine,HELD REQUEST); \
	for level in slice engine; do \
	  requests=$$(cat $(BENCH_DIR)/held_request/$$level/*.log | awk '/^HELD REQUEST/ {n += $$4} END {print n + 0}'); \
	  [ $$requests -gt 0 ] || { echo "held-request: no request seen at the $$level level"; status=1; }; \
	done; \
	echo "HELD REQUEST $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# setup at SS and hold at FF across both levels, from each level's database
FLAT_SLICE_DB ?= $(SLICE_PNR)/3_place.odb
FLAT_ENGINE_DB ?= $(ENGINE_PNR)/3_place.odb
FLAT_SLICE_SPEF ?=
FLAT_ENGINE_SPEF ?=
FLAT_SDC ?= constraints/hmr_engine_func.sdc
FLAT_DIR := $(CHECKS)/flat_timing
# the slice views that the engine's database was linked with, the placed ones unless named
FLAT_SLICE_VIEWS ?= $(SLICE_PNR)
FLAT_ENGINE_PLACED = $(wildcard $(FLAT_ENGINE_DB))
FLAT_LIMITS := setup_worst>=0 setup_worst_slice_pins>=0 hold_worst>=0 hold_worst_slice_pins>=0 \
  insertion:clk<=595 skew:clk<=100 insertion:ring_clk<=1000 skew:ring_clk<=200

flat-timing: $(CHECK_SETUP)
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	CHECK_THREADS=$(CHECK_THREADS) FLOW_SETUP=$(CHECK_SETUP) CHECK_DB=$(FLAT_SLICE_DB) CHECK_NETLIST=$(FLAT_DIR)/hmr_slice.v \
	  CHECK_SPEF=$(if $(FLAT_SLICE_SPEF),,$(FLAT_DIR)/hmr_slice.spef) CHECK_EXTRA_LIBS= CHECK_EXTRA_LEFS= \
	  timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/write_level.tcl > $(FLAT_DIR)/write_slice.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/write_slice.log; echo "flat-timing: no netlist from $(FLAT_SLICE_DB)"; exit 1; }
	$(if $(FLAT_ENGINE_PLACED),CHECK_THREADS=$(CHECK_THREADS) FLOW_SETUP=$(CHECK_SETUP) CHECK_DB=$(FLAT_ENGINE_DB) \
	  CHECK_NETLIST=$(FLAT_DIR)/hmr_engine.v CHECK_SPEF=$(if $(FLAT_ENGINE_SPEF),,$(FLAT_DIR)/hmr_engine.spef) \
	  CHECK_EXTRA_LIBS=$(FLAT_SLICE_VIEWS)/hmr_slice_ss.lib CHECK_EXTRA_LEFS=$(FLAT_SLICE_VIEWS)/hmr_slice.lef timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/write_level.tcl \
	  > $(FLAT_DIR)/write_engine.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/write_engine.log; echo "flat-timing: no netlist from $(FLAT_ENGINE_DB)"; exit 1; })
	for corner in ss ff; do \
	  CHECK_THREADS=$(CHECK_THREADS) FLOW_SETUP=$(CHECK_SETUP) FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC) \
	    FLAT_SOURCES="$(FLAT_SLICE_DB) $(or $(FLAT_ENGINE_PLACED),$(ENGINE_NETLIST))" \
	    FLAT_SLICE_NETLIST=$(FLAT_DIR)/hmr_slice.v FLAT_SLICE_SPEF=$(or $(FLAT_SLICE_SPEF),$(FLAT_DIR)/hmr_slice.spef) \
	    FLAT_SLICE_PARASITICS=$(if $(FLAT_SLICE_SPEF),extracted,estimated) \
	    FLAT_ENGINE_NETLIST=$(if $(FLAT_ENGINE_PLACED),$(FLAT_DIR)/hmr_engine.v,$(ENGINE_NETLIST)) \
	    FLAT_ENGINE_SPEF=$(if $(FLAT_ENGINE_PLACED),$(or $(FLAT_ENGINE_SPEF),$(FLAT_DIR)/hmr_engine.spef)) \
	    FLAT_ENGINE_PARASITICS=$(if $(FLAT_ENGINE_SPEF),extracted,estimated) FLAT_REPORT=$(FLAT_DIR)/$$corner.txt \
	    timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/flat_timing.tcl > $(FLAT_DIR)/timing_$$corner.log 2>&1 \
	    || { tail -n 20 $(FLAT_DIR)/timing_$$corner.log; echo "flat-timing: the $$corner session failed"; exit 1; }; \
	done
	$(PYTHON) scripts/timing_limits.py --report $(FLAT_DIR)/ss.txt --report $(FLAT_DIR)/ff.txt \
	  $(foreach limit,$(FLAT_LIMITS),'--limit=$(limit)') --summary $(FLAT_DIR)/report.txt

# share of SLVT cells at each level
SLVT_INPUTS ?= $(SLICE_PNR)/3_place.def $(firstword $(wildcard $(ENGINE_PNR)/3_place.def) $(ENGINE_NETLIST))

slvt-count:
	$(PYTHON) scripts/slvt_count.py --limit 25 $(SLVT_INPUTS)

# static IR drop of both levels added per rail, from their sign-off reports
IR_SUM_SLICE ?= build/signoff/hmr_slice/report.json
IR_SUM_ENGINE ?= build/signoff/hmr_engine/report.json
IR_SUM_LIMIT ?= 3

ir-sum:
	$(PYTHON) scripts/ir_sum.py --slice $(IR_SUM_SLICE) --engine $(IR_SUM_ENGINE) --limit $(IR_SUM_LIMIT)

# the engine's drop with its supplies fed at bump points on the M9 straps, in place of the
# whole straps that its sign-off configuration feeds
BUMP_PITCH ?= 50
BUMP_LANDING ?= 0
BUMP_DIR ?= build/signoff/hmr_engine.bumps

.PHONY: bump-ir
bump-ir:
	mkdir -p build/signoff
	$(PYTHON) scripts/bump_sources.py --def $(ENGINE_PNR)/final.def --config signoff/hmr_engine.toml \
	  --pitch $(BUMP_PITCH) --landing $(BUMP_LANDING) --out build/signoff/hmr_engine_bumps.toml
	$(SIGNOFF) run build/signoff/hmr_engine_bumps.toml --only ir,power -j $(THREADS) --out $(BUMP_DIR)

# insertion and skew over every register of one level, after the clock tree
CLOCK_DB ?= $(SLICE_PNR)/3_place.odb
CLOCK_SDC ?= constraints/hmr_slice_func.sdc
CLOCK_SPEF ?=
CLOCK_NAMES ?= clk ring_clk
CLOCK_EXTRA_LIBS ?=
CLOCK_EXTRA_LEFS ?=
CLOCK_LIMITS ?= insertion:clk<=595 skew:clk<=100 insertion:ring_clk<=1000 skew:ring_clk<=200
CLOCK_DIR := $(CHECKS)/clock_report

clock-report: $(CHECK_SETUP)
	rm -rf $(CLOCK_DIR)
	mkdir -p $(CLOCK_DIR)
	CHECK_THREADS=$(CHECK_THREADS) FLOW_SETUP=$(CHECK_SETUP) CLOCK_DATABASE=$(CLOCK_DB) CLOCK_SDC=$(CLOCK_SDC) \
	  CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_NAMES="$(CLOCK_NAMES)" CHECK_EXTRA_LIBS="$(CLOCK_EXTRA_LIBS)" \
	  CHECK_EXTRA_LEFS="$(CLOCK_EXTRA_LEFS)" CLOCK_REPORT=$(CLOCK_DIR)/clocks.txt \
	  timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/clock_report.tcl > $(CLOCK_DIR)/clocks.log 2>&1 \
	  || { tail -n 20 $(CLOCK_DIR)/clocks.log; echo "clock-report: no report from $(CLOCK_DB)"; exit 1; }
	$(PYTHON) scripts/timing_limits.py --report $(CLOCK_DIR)/clocks.txt $(foreach limit,$(CLOCK_LIMITS),'--limit=$(limit)') \
	  --summary $(CLOCK_DIR)/report.txt

# the routed engine's hold buffers by the pins that their chains end on
HOLD_DB ?= $(ENGINE_PNR)/final.odb
HOLD_DIR := $(CHECKS)/hold_buffers

.PHONY: hold-buffers
hold-buffers: $(CHECK_SETUP)
	rm -rf $(HOLD_DIR)
	mkdir -p $(HOLD_DIR)
	CHECK_THREADS=$(CHECK_THREADS) FLOW_SETUP=$(CHECK_SETUP) HOLD_DATABASE=$(HOLD_DB) \
	  CHECK_EXTRA_LIBS=$(SLICE_VIEWS)/hmr_slice_ss.lib CHECK_EXTRA_LEFS=$(SLICE_VIEWS)/hmr_slice.lef \
	  HOLD_REPORT=$(HOLD_DIR)/report.txt HOLD_LIST=$(HOLD_DIR)/buffers.tsv \
	  timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/hold_buffers.tcl > $(HOLD_DIR)/hold.log 2>&1 \
	  || { tail -n 20 $(HOLD_DIR)/hold.log; echo "hold-buffers: no report from $(HOLD_DB)"; exit 1; }
	cat $(HOLD_DIR)/report.txt

# estimate values fitted to the extraction of the routed slice and M7 to that of the routed
# engine, and estimates against extraction on each level's critical nets
RC_DB ?= $(SLICE_PNR)/final.odb
RC_DEF ?= $(SLICE_PNR)/final.def
RC_SPEF ?= $(SLICE_PNR)/final/hmr_slice_ss.spef
RC_SDC ?= $(SLICE_SDC)
RC_STOCK ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
RC_LAYERS ?= M2 M3 M4 M5 M6
RC_VIAS ?= V1 V2 V3 V4 V5 V6
RC_CLOCK_LAYER ?= M5
RC_NET_COUNT ?= 1000
RC_DIR := build/rc
RC_SESSION = CHECK_THREADS=$(CHECK_THREADS) FLOW_SETUP=$(CHECK_SETUP) RC_DATABASE=$(RC_DB) RC_SDC=$(RC_SDC) RC_SPEF=$(RC_SPEF) \
  RC_COUNT=$(RC_NET_COUNT) RC_CLOCK_LAYER=$(RC_CLOCK_LAYER) RC_SIGNAL_LAYERS=$(firstword $(RC_LAYERS))-$(lastword $(RC_LAYERS)) \
  RC_LAYERS="$(RC_LAYERS)" RC_VIAS="$(RC_VIAS)" RC_EXTRA_LIBS=

RC_ENGINE_DB ?= $(ENGINE_PNR)/final.odb
RC_ENGINE_DEF ?= $(ENGINE_PNR)/final.def
RC_ENGINE_SPEF ?= $(ENGINE_PNR)/final_ss.spef
RC_ENGINE_SDC ?= $(ENGINE_SDC)
RC_ENGINE_LIBS ?= $(SLICE_VIEWS)/hmr_slice_ss.lib
RC_ENGINE_LAYERS ?= M2 M3 M4 M5 M6 M7
RC_ENGINE_DIR := $(RC_DIR)/engine
RC_ENGINE_SESSION = CHECK_THREADS=$(CHECK_THREADS) FLOW_SETUP=$(CHECK_SETUP) RC_DATABASE=$(RC_ENGINE_DB) RC_SDC=$(RC_ENGINE_SDC) \
  RC_SPEF=$(RC_ENGINE_SPEF) RC_COUNT=$(RC_NET_COUNT) RC_CLOCK_LAYER=$(RC_CLOCK_LAYER) \
  RC_SIGNAL_LAYERS=$(firstword $(RC_ENGINE_LAYERS))-$(lastword $(RC_ENGINE_LAYERS)) RC_LAYERS="$(RC_ENGINE_LAYERS)" RC_VIAS="$(RC_VIAS)" \
  RC_EXTRA_LIBS=$(RC_ENGINE_LIBS)

RC_TABLES ?= $(RC_DIR)/slice_nets.txt $(RC_ENGINE_DIR)/engine_nets.txt
RC_DELAY_LIMIT ?= 10
RC_SLACK_LIMIT ?= 30
RC_CHECK_SUMMARY ?= $(RC_DIR)/rc_check.txt

.PHONY: rc-table rc-check
rc-table: $(CHECK_SETUP)
	rm -rf $(RC_DIR)
	mkdir -p $(RC_DIR) $(RC_ENGINE_DIR)
	$(RC_SESSION) RC_PARASITICS=extracted RC_CLOCKS=propagated RC_VALUES= RC_NETS= RC_PATH= RC_OUT=$(RC_DIR)/extracted \
	  timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/rc_fit.tcl > $(RC_DIR)/extracted.log 2>&1 \
	  || { tail -n 20 $(RC_DIR)/extracted.log; echo "rc-table: the extracted session failed"; exit 1; }
	$(RC_SESSION) RC_PARASITICS=extracted RC_CLOCKS=ideal RC_VALUES= RC_NETS=$(RC_DIR)/extracted.nets RC_PATH=$(RC_DIR)/extracted.path \
	  RC_OUT=$(RC_DIR)/extracted_ideal timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/rc_fit.tcl > $(RC_DIR)/extracted_ideal.log 2>&1 \
	  || { tail -n 20 $(RC_DIR)/extracted_ideal.log; echo "rc-table: the ideal-clock session failed"; exit 1; }
	$(RC_SESSION) RC_PARASITICS=layers RC_CLOCKS=propagated RC_VALUES= RC_NETS=$(RC_DIR)/extracted.nets RC_PATH=$(RC_DIR)/extracted.path RC_OUT=$(RC_DIR)/route_lengths \
	  timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/rc_fit.tcl > $(RC_DIR)/route_lengths.log 2>&1 \
	  || { tail -n 20 $(RC_DIR)/route_lengths.log; echo "rc-table: no global-route lengths"; exit 1; }
	for session in placement:propagated global_routing:propagated placement:ideal; do \
	  parasitics=$${session%:*}; clocks=$${session#*:}; label=stock_$$parasitics$$([ $$clocks = ideal ] && echo _ideal); \
	  $(RC_SESSION) RC_PARASITICS=$$parasitics RC_CLOCKS=$$clocks RC_VALUES= RC_NETS=$(RC_DIR)/extracted.nets RC_PATH=$(RC_DIR)/extracted.path \
	    RC_OUT=$(RC_DIR)/$$label timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/rc_fit.tcl > $(RC_DIR)/$$label.log 2>&1 \
	    || { tail -n 20 $(RC_DIR)/$$label.log; echo "rc-table: the session $$label failed"; exit 1; }; \
	done
	$(PYTHON) scripts/rc_fit.py fit --def $(RC_DEF) --extracted $(RC_SPEF) --placement $(RC_DIR)/stock_placement.spef \
	  --routes $(RC_DIR)/route_lengths --layers $(RC_LAYERS) --vias $(RC_VIAS) --clock-layer $(RC_CLOCK_LAYER) \
	  --stock $(RC_STOCK) --values $(RC_DIR)/slice_layer_rc.tcl --report $(RC_DIR)/fit.txt
	for session in placement:propagated global_routing:propagated placement:ideal; do \
	  parasitics=$${session%:*}; clocks=$${session#*:}; label=fitted_$$parasitics$$([ $$clocks = ideal ] && echo _ideal); \
	  $(RC_SESSION) RC_PARASITICS=$$parasitics RC_CLOCKS=$$clocks RC_VALUES=$(RC_DIR)/slice_layer_rc.tcl RC_NETS=$(RC_DIR)/extracted.nets RC_PATH=$(RC_DIR)/extracted.path \
	    RC_OUT=$(RC_DIR)/$$label timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/rc_fit.tcl > $(RC_DIR)/$$label.log 2>&1 \
	    || { tail -n 20 $(RC_DIR)/$$label.log; echo "rc-table: the session $$label failed"; exit 1; }; \
	done
	$(PYTHON) scripts/rc_fit.py compare --def $(RC_DEF) --extracted $(RC_SPEF) --reference $(RC_DIR)/extracted \
	  $(foreach label,extracted_ideal stock_placement_ideal fitted_placement_ideal stock_placement fitted_placement stock_global_routing fitted_global_routing,--estimate $(RC_DIR)/$(label)) \
	  --report $(RC_DIR)/compare.txt
	$(PYTHON) scripts/rc_fit.py table --level hmr_slice --extracted $(RC_SPEF) --reference $(RC_DIR)/extracted \
	  --estimate placement=$(RC_DIR)/fitted_placement --estimate global_route=$(RC_DIR)/fitted_global_routing --out $(RC_DIR)/slice_nets.txt
	$(RC_ENGINE_SESSION) RC_PARASITICS=extracted RC_CLOCKS=propagated RC_VALUES= RC_NETS= RC_PATH= RC_OUT=$(RC_ENGINE_DIR)/extracted \
	  timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/rc_fit.tcl > $(RC_ENGINE_DIR)/extracted.log 2>&1 \
	  || { tail -n 20 $(RC_ENGINE_DIR)/extracted.log; echo "rc-table: the engine's extracted session failed"; exit 1; }
	$(RC_ENGINE_SESSION) RC_PARASITICS=layers RC_CLOCKS=propagated RC_VALUES= RC_NETS=$(RC_ENGINE_DIR)/extracted.nets \
	  RC_PATH=$(RC_ENGINE_DIR)/extracted.path RC_OUT=$(RC_ENGINE_DIR)/route_lengths \
	  timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/rc_fit.tcl > $(RC_ENGINE_DIR)/route_lengths.log 2>&1 \
	  || { tail -n 20 $(RC_ENGINE_DIR)/route_lengths.log; echo "rc-table: no global-route lengths of the engine"; exit 1; }
	$(PYTHON) scripts/rc_fit.py fit-layer --def $(RC_ENGINE_DEF) --extracted $(RC_ENGINE_SPEF) --routes $(RC_ENGINE_DIR)/route_lengths \
	  --layers $(RC_ENGINE_LAYERS) --vias $(RC_VIAS) --layer $(lastword $(RC_ENGINE_LAYERS)) --stock $(RC_STOCK) \
	  --base $(RC_DIR)/slice_layer_rc.tcl --values $(RC_DIR)/layer_rc.tcl --report $(RC_ENGINE_DIR)/fit.txt
	for session in stock:placement stock:global_routing fitted:placement fitted:global_routing; do \
	  values=$${session%:*}; parasitics=$${session#*:}; label=$${values}_$$parasitics; \
	  $(RC_ENGINE_SESSION) RC_PARASITICS=$$parasitics RC_CLOCKS=propagated RC_VALUES=$$([ $$values = fitted ] && echo $(RC_DIR)/layer_rc.tcl) \
	    RC_NETS=$(RC_ENGINE_DIR)/extracted.nets RC_PATH=$(RC_ENGINE_DIR)/extracted.path RC_OUT=$(RC_ENGINE_DIR)/$$label \
	    timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/rc_fit.tcl > $(RC_ENGINE_DIR)/$$label.log 2>&1 \
	    || { tail -n 20 $(RC_ENGINE_DIR)/$$label.log; echo "rc-table: the engine's session $$label failed"; exit 1; }; \
	done
	$(PYTHON) scripts/rc_fit.py compare --def $(RC_ENGINE_DEF) --extracted $(RC_ENGINE_SPEF) --reference $(RC_ENGINE_DIR)/extracted \
	  $(foreach label,stock_placement fitted_placement stock_global_routing fitted_global_routing,--estimate $(RC_ENGINE_DIR)/$(label)) \
	  --report $(RC_ENGINE_DIR)/compare.txt
	$(PYTHON) scripts/rc_fit.py table --level hmr_engine --extracted $(RC_ENGINE_SPEF) --reference $(RC_ENGINE_DIR)/extracted \
	  --estimate placement=$(RC_ENGINE_DIR)/fitted_placement --estimate global_route=$(RC_ENGINE_DIR)/fitted_global_routing \
	  --out $(RC_ENGINE_DIR)/engine_nets.txt
	cat $(RC_DIR)/fit.txt $(RC_DIR)/compare.txt $(RC_ENGINE_DIR)/fit.txt $(RC_ENGINE_DIR)/compare.txt $(RC_DIR)/layer_rc.tcl
	$(MAKE) rc-geometry
	$(MAKE) rc-check

# routed against global-route geometry of each level's critical nets, by routed length, with
# extraction against the routed geometry at the kit's values and the worst path net by net;
# reads what rc-table wrote
.PHONY: rc-geometry
rc-geometry:
	$(PYTHON) scripts/rc_fit.py geometry --def $(RC_DEF) --extracted $(RC_SPEF) --routes $(RC_DIR)/route_lengths \
	  --layers $(RC_LAYERS) --vias $(RC_VIAS) --stock $(RC_STOCK) --table $(RC_DIR)/slice_nets.txt \
	  --reference $(RC_DIR)/extracted --estimate $(RC_DIR)/fitted_global_routing --report $(RC_DIR)/geometry.txt
	$(PYTHON) scripts/rc_fit.py geometry --def $(RC_ENGINE_DEF) --extracted $(RC_ENGINE_SPEF) --routes $(RC_ENGINE_DIR)/route_lengths \
	  --layers $(RC_ENGINE_LAYERS) --vias $(RC_VIAS) --stock $(RC_STOCK) --table $(RC_ENGINE_DIR)/engine_nets.txt \
	  --reference $(RC_ENGINE_DIR)/extracted --estimate $(RC_ENGINE_DIR)/fitted_global_routing --report $(RC_ENGINE_DIR)/geometry.txt
	cat $(RC_DIR)/geometry.txt $(RC_ENGINE_DIR)/geometry.txt

# either bound missed, or any figure missing, fails
rc-check:
	mkdir -p $(dir $(RC_CHECK_SUMMARY))
	$(PYTHON) scripts/rc_check.py $(RC_TABLES) --count $(RC_NET_COUNT) --delay-limit $(RC_DELAY_LIMIT) \
	  --slack-limit $(RC_SLACK_LIMIT) --summary $(RC_CHECK_SUMMARY)

# each stage's WNS plus its predicted change against the extracted WNS of the finished level
MARGIN_LEVELS ?= slice engine
MARGIN_SLICE_REPORTS ?= $(SLICE_PNR)/reports
MARGIN_SLICE_SETTINGS ?= flow/slice/settings.tcl
MARGIN_SLICE_STAGES ?= placement=place clock_tree=cts route=route
MARGIN_ENGINE_REPORTS ?= $(ENGINE_PNR)/reports
MARGIN_ENGINE_SETTINGS ?= flow/engine/settings.tcl
MARGIN_ENGINE_STAGES ?= placement=place clock_tree=cts global_route=global_route detailed_route=route
MARGIN_EXTRACTED ?= final
MARGIN_LIMIT ?= 25
MARGIN_DIR := $(CHECKS)/margin_table
margin_key = $(subst slice,SLICE,$(subst engine,ENGINE,$(1)))

.PHONY: margin-table
margin-table:
	rm -rf $(MARGIN_DIR)
	mkdir -p $(MARGIN_DIR)
	status=0; \
	$(foreach level,$(MARGIN_LEVELS),$(PYTHON) scripts/margin_table.py --level hmr_$(level) \
	  --settings $(MARGIN_$(call margin_key,$(level))_SETTINGS) --reports $(MARGIN_$(call margin_key,$(level))_REPORTS) \
	  $(addprefix --stage ,$(MARGIN_$(call margin_key,$(level))_STAGES)) --extracted $(MARGIN_EXTRACTED) --limit $(MARGIN_LIMIT) \
	  --summary $(MARGIN_DIR)/$(level).txt || status=1;) \
	exit $$status
