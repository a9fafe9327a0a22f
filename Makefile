# Culion-L2 build: RTL checks, models, flow stages and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 4
LEVELS := l2_bank culion_l2

include tools/tools.mk

# top synthesis: the banks are the hardened partition's slow view
TOP_DESIGN := designs/culion_l2.json
TOP_SYNTH_RTL := $(shell python3 -c 'import json, sys; bank = set(json.load(open(sys.argv[2]))["files"]) - {"rtl/l2_pkg.sv", "rtl/l2_clock_gate.sv"}; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f not in bank))' $(TOP_DESIGN) designs/l2_bank.json)

include flow/flow.mk
include flow/culion_l2/top.mk
include tests/tests.mk
-include formal/model.mk

.PHONY: help bench ci early signoff clean top-synth check-floorplan

top-synth: $(BUILD)/culion_l2/synth/culion_l2.v

$(BUILD)/culion_l2/synth/culion_l2.v: $(TOP_SYNTH_RTL) constraints/culion_l2.func.sdc tools/synth.tcl $(BUILD)/l2_bank/views/l2_bank_ss.lib
	$(call synthesize,culion_l2,$(BUILD)/culion_l2/synth,$(TOP_SYNTH_RTL),constraints/culion_l2.func.sdc,$(BUILD)/l2_bank/views/l2_bank_ss.lib)

help:
	@echo "make ci          checks run on every landing (see .ci/run)"
	@echo "make bench       design and bench checks of both levels"
	@echo "make model       Murphi models of the protocol and the bank pipeline"
	@echo "make bank-place  bank partition through placement"
	@echo "make top-groute  top level through global route"
	@echo "make early       early sign-off of both levels"
	@echo "make signoff     every level to GDS and the whole sign-off"

# design and bench, each level in its own folder
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

# early sign-off: the bank on its placed DEF, the top on its netlist
early: $(BANK_DIR)/3_place.def $(BUILD)/culion_l2/synth/culion_l2.v
	signoff run signoff/l2_bank.toml --early $(BANK_DIR)/3_place.def -j $(THREADS) --out $(BUILD)/signoff/l2_bank.early
	signoff run signoff/culion_l2.toml --early $(BUILD)/culion_l2/synth/culion_l2.v -j $(THREADS) --out $(BUILD)/signoff/culion_l2.early

# landing checks: bench, the bank through placement with its checks and
# equivalence, early sign-off of both levels, floorplan targets
ci:
	$(MAKE) bench
	$(MAKE) bank-place bank-checks
	$(MAKE) bank-placed-equivalence EQCHECK_WALL=900
	$(MAKE) bank-views
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)/*
