SHELL := /bin/bash
.DEFAULT_GOAL := test

include tools/tools.mk
PNR ?= $(LAYPNR)
include flow/flow.mk
include formal/model.mk
include tools/checks.mk
include scripts/checks.mk

SIGNOFF := signoff
LEVELS := hmr_slice hmr_engine

# sources, benches and lock at both levels, with mutants where the bench passes
.PHONY: function
function:
	$(SIGNOFF) run signoff/hmr_slice.toml --only lock,design,bench --out build/signoff/hmr_slice.function
	$(SIGNOFF) run signoff/hmr_engine.toml --only lock,design,bench,mutants -j 4 --out build/signoff/hmr_engine.function

# constraints and taps before routing
.PHONY: early
early: $(SLICE_PNR)/3_place.odb $(SLICE_PNR)/hmr_slice.lef $(ENGINE_SYNTH)/hmr_engine.v
	$(SIGNOFF) run signoff/hmr_slice.toml --early $(SLICE_PNR)/3_place.def
	$(SIGNOFF) run signoff/hmr_engine.toml --early $(ENGINE_SYNTH)/hmr_engine.v

# what every landing runs
.PHONY: test
test: function place-slice check-slice eq-slice early

# hand-off views of the slice: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
.PHONY: handoff
handoff: gds-slice views-final-slice

# every level from a clean checkout to GDS, then sign-off and the own checks
.PHONY: signoff
signoff: handoff
	$(SIGNOFF) run signoff/hmr_slice.toml
	$(MAKE) global-route-engine
	$(SIGNOFF) run signoff/hmr_engine.toml
	$(MAKE) checks
