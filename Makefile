# Culion-L2 build: RTL checks, models, flow stages and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 4
LEVELS := l2_bank culion_l2

include tools/tools.mk

# top synthesis: the banks are the hardened partition's slow view
TOP_DESIGN := designs/culion_l2.json
TOP_SYNTH_RTL := $(shell python3 -c 'import json, sys; bank = set(json.load(open(sys.argv[2]))["files"]) - {"rtl/l2_pkg.sv", "rtl/l2_clock_gate.sv"}; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f not in bank))' $(TOP_DESIGN) designs/l2_bank.json)

include flow/flow.mk
include flow/culion_l2/top.mk
include tests/tests.mk
include tests/states.mk
-include formal/model.mk
-include eco/eco.mk
-include flow/b0/b0.mk
-include flow/handoff.mk

.PHONY: help bench ci early signoff clean cell-classes top-synth check-floorplan flat-timing flat-timing-fails flat-timing-bad

top-synth: $(BUILD)/culion_l2/synth/culion_l2.v

$(BUILD)/culion_l2/synth/culion_l2.v: $(TOP_SYNTH_RTL) constraints/culion_l2.func.sdc tools/synth.tcl $(BUILD)/l2_bank/views/l2_bank_ss.lib
	$(call synthesize,culion_l2,$(BUILD)/culion_l2/synth,$(TOP_SYNTH_RTL),constraints/culion_l2.func.sdc,$(BUILD)/l2_bank/views/l2_bank_ss.lib)

help:
	@echo "make ci          checks run on every landing (see .ci/run)"
	@echo "make bench       design and bench checks of both levels"
	@echo "make model       Murphi models of the protocol and the bank pipeline"
	@echo "make prove-named-ways  proof that named_ways needs only its fill term (-fails: broken copy)"
	@echo "make bank-place  bank partition through placement"
	@echo "make top-groute  top level through global route"
	@echo "make early       early sign-off of both levels"
	@echo "make signoff     every level to GDS and the whole sign-off"
	@echo "make states      gate-level runs of both levels from all-ones and random states"
	@echo "make b0-source   the B0 sources: every patch of eco/ applied to a copy"
	@echo "make b0-tests    the B0 directed tests (b0-tests-fail-on-a0: they fail on A0)"
	@echo "make handoff-a0  hand-off views of A0 (handoff-b0 for B0)"
	@echo "make b0-spare-use b0-layers   spare cells used by B0, and A0 and B0 compared below M1"
	@echo "make cell-classes  cells that layout added, by class"
	@echo "make check-macro-clocks   every memory macro on the rising edge of clk"

# design and bench, each level in its own folder
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench:
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(BENCH_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/$$level.bench || status=1; \
	done; \
	exit $$status

# early sign-off: the bank on its placed DEF, the top on its netlist
early: $(BANK_DIR)/3_place.def $(BUILD)/culion_l2/synth/culion_l2.v
	signoff run signoff/l2_bank.toml --early $(BANK_DIR)/3_place.def -j $(THREADS) --out $(BUILD)/signoff/l2_bank.early
	signoff run signoff/culion_l2.toml --early $(BUILD)/culion_l2/synth/culion_l2.v -j $(THREADS) --out $(BUILD)/signoff/culion_l2.early

# landing checks: bench, the bank through placement with its checks and
# equivalence, early sign-off of both levels, floorplan targets. Every step
# runs, and the target fails at the end if any step failed.
CI_STEPS := bench "bank-place bank-checks" "bank-placed-equivalence $(CI_EQUIVALENCE_SETTINGS)" bank-views early check-floorplan

ci:
	failed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== ci: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: all steps passed"

# whole sign-off: both levels to GDS, the bank's views from its routed
# layout, one whole run a configuration, then the project's own checks on the
# routed netlists. Every step runs, and the target fails at the end if any
# failed.
#
# Steps go side by side where their inputs allow. A top run needs its bank's
# run (levels and power read it), and B0 reads only A0's layouts, so the two
# bank runs stand beside the top's layout and B0's top ECO, and the two top
# runs beside each other and the own checks. The layer comparison of B0
# flattens both top GDS files and waits for the top runs: on a 47 GB
# machine the two runs beside it were stopped for want of memory. Each
# step's output goes to $(BUILD)/steps/STEP.log, and its start, end and
# status to $(BUILD)/steps/times.csv. SIGNOFF_JOBS gives more jobs to a run
# made alone.
SIGNOFF_VARS := BANK_VIEW_STAGE=6_final BANK_TEST_NETLIST=$(BUILD)/signoff/l2_bank/layout/final.v BANK_TEST_DEF=$(BUILD)/l2_bank/6_final.def TOP_TEST_STAGE=6_eco
SIGNOFF_FLAGS ?=
SIGNOFF_SIDE_JOBS ?= 6
SIGNOFF_PARALLEL ?= 3
STEP_DIR := $(BUILD)/steps

# step: the steps that must end before it
SIGNOFF_GRAPH := \
  bank-gds: \
  bank-views:bank-gds \
  signoff-bank:bank-views \
  top-gds:bank-views \
  check-power-sources:top-gds \
  b0-source: \
  b0-bank:bank-views,b0-source \
  signoff-bank-b0:b0-bank \
  b0:top-gds,b0-bank \
  signoff-top:signoff-bank,check-power-sources \
  signoff-top-b0:signoff-bank-b0,b0 \
  xcheck:signoff-bank,top-gds \
  states:xcheck \
  scan-shift:states \
  check-vt:scan-shift \
  check-floorplan:check-vt \
  bank-spares-check:check-floorplan \
  check-top-spares:bank-spares-check \
  check-north-links:check-top-spares \
  check-macro-clocks:check-north-links \
  b0-spare-use:check-macro-clocks,b0 \
  b0-layers:b0-spare-use,signoff-top,signoff-top-b0 \
  b0-tests-fail-on-a0:b0-layers \
  flat-timing:signoff-top,signoff-top-b0,b0-tests-fail-on-a0 \
  ir-split:flat-timing \
  flat-timing-b0:ir-split \
  ir-split-b0:flat-timing-b0 \
  handoff-a0:ir-split-b0 \
  handoff-b0:handoff-a0
SIGNOFF_STEPS := $(foreach entry,$(SIGNOFF_GRAPH),$(firstword $(subst :, ,$(entry))))
step_after = $(subst $(comma), ,$(word 2,$(subst :, ,$(filter $(1):%,$(SIGNOFF_GRAPH)))))
comma := ,

define signoff_step
$(STEP_DIR)/$(1).done: $(foreach step,$(call step_after,$(1)),$(STEP_DIR)/$(step).done)
	@start=$$$$(date +%s); echo "=== signoff: $(1) starts at $$$$(date +%T)"; \
	$(MAKE) --no-print-directory $(1) $(SIGNOFF_VARS) SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) > $(STEP_DIR)/$(1).log 2>&1; \
	status=$$$$?; end=$$$$(date +%s); \
	echo "$(1),$$$$(date -d @$$$$start +%T),$$$$(date -d @$$$$end +%T),$$$$((end - start)),$$$$status" >> $(STEP_DIR)/times.csv; \
	echo "=== signoff: $(1) ends at $$$$(date +%T) after $$$$(((end - start) / 60)) min, status $$$$status"; \
	if [ $$$$status -ne 0 ]; then tail -15 $(STEP_DIR)/$(1).log; fi; \
	echo $$$$status > $$@
endef
$(foreach step,$(SIGNOFF_STEPS),$(eval $(call signoff_step,$(step))))

signoff:
	rm -rf $(STEP_DIR)
	mkdir -p $(STEP_DIR)
	echo "step,start,end,seconds,status" > $(STEP_DIR)/times.csv
	$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(foreach step,$(SIGNOFF_STEPS),$(STEP_DIR)/$(step).done)
	cat $(STEP_DIR)/times.csv
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  [ "$$(cat $(STEP_DIR)/$$step.done)" = 0 ] || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: all steps passed"

.PHONY: signoff-bank signoff-top signoff-bank-b0 signoff-top-b0 flat-timing-b0 ir-split-b0
# A whole run is made again only when a file that its configuration reads
# has changed (scripts/signoff_inputs.py lists them) or its rows of the
# pending list have, so that a make that
# was stopped goes on from the run it stopped in. Each step exits with the
# command's own status, kept beside its folder, which the run empties.
# Runs are judged on SIGNOFF_JOBS jobs; the layouts keep THREADS.
SIGNOFF_JOBS ?= 12
SIGNOFF_CONFIGS := l2_bank culion_l2 l2_bank_b0 culion_l2_b0

# The pending list is shared: each run depends on a content stamp of its
# own rows, which is rewritten only when they change. A release run has
# other bars, so a stamp says whether the run was one. A call with
# --release in SIGNOFF_FLAGS (with --record it can't stand) makes a plain
# run again, and any call takes a release run as it is.
define signoff_run
$(BUILD)/signoff/$(1).pending: signoff/pending
	mkdir -p $(BUILD)/signoff
	grep "^$(1):" signoff/pending > $$@.new || true
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(BUILD)/signoff/$(1).release: FORCE
	mkdir -p $(BUILD)/signoff
	test -f $$@ || touch $$@
	if [ -n "$(filter --release,$(SIGNOFF_FLAGS))" ] && [ "$$$$(cat $$@)" != "--release" ]; then echo --release > $$@; fi

$(BUILD)/signoff/$(1)/report.json: $(shell python3 scripts/signoff_inputs.py signoff/$(1).toml) \
  $(BUILD)/signoff/$(1).pending $(BUILD)/signoff/$(1).release
	mkdir -p $(BUILD)/signoff
	rm -f $(BUILD)/signoff/$(1).status
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1); \
	  echo $$$$? > $(BUILD)/signoff/$(1).status
	test -f $$@
	echo "$(filter --release,$(SIGNOFF_FLAGS))" > $(BUILD)/signoff/$(1).release
	touch -r $$@ $(BUILD)/signoff/$(1).release
endef
$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(call signoff_run,$(config))))

signoff-bank: $(BUILD)/signoff/l2_bank/report.json
	exit $$(cat $(BUILD)/signoff/l2_bank.status)

signoff-top: $(BUILD)/signoff/culion_l2/report.json
	exit $$(cat $(BUILD)/signoff/culion_l2.status)

signoff-bank-b0: $(BUILD)/signoff/l2_bank_b0/report.json
	exit $$(cat $(BUILD)/signoff/l2_bank_b0.status)

signoff-top-b0: $(BUILD)/signoff/culion_l2_b0/report.json
	exit $$(cat $(BUILD)/signoff/culion_l2_b0.status)

ir-split-b0:
	$(MAKE) --no-print-directory ir-split IR_BANK_REPORT=$(BUILD)/signoff/l2_bank_b0/report.json \
	  IR_TOP_REPORT=$(BUILD)/signoff/culion_l2_b0/report.json

# flat timing across the hierarchy, from the last whole sign-off run of
# each level: setup at SS and hold at FF, in both modes. The reports are
# made again whenever either run's report changes.
FLAT_DIR ?= $(BUILD)/flat
FLAT_BANK_RUN ?= $(BUILD)/signoff/l2_bank
FLAT_TOP_RUN ?= $(BUILD)/signoff/culion_l2
FLAT_ENV = BANK_NETLIST=$(FLAT_BANK_RUN)/layout/final.v TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
  MACRO_LIBS='$(BANK_MACRO_LIBS)'
FLAT_CASES := func-setup-SS func-hold-FF shift-setup-SS shift-hold-FF

flat-timing: $(foreach case,$(FLAT_CASES),$(FLAT_DIR)/$(case).rpt)

# The constraints are those that the top's run applied, as it wrote them
# (in ns), so that every port budget keeps the reference register that the
# top's own registers gave it. Read again on the flat design, the project's
# SDC took the reference from all registers, the banks' included, and B0's
# core outputs read -23.6 ps where the top's run read +61 ps.
flat_sdc = $(FLAT_TOP_RUN)/timing/$(word 1,$(subst -, ,$(1)))/$(word 3,$(subst -, ,$(1)))/effective.sdc

$(FLAT_DIR)/%.rpt: flow/flat_timing.tcl $(FLAT_BANK_RUN)/report.json $(FLAT_TOP_RUN)/report.json
	test -f $(call flat_sdc,$*)
	$(call layout,flow/flat_timing.tcl,$(FLAT_DIR)/$*.log,$(FLAT_ENV) \
	  FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CHECK=$(word 2,$(subst -, ,$*)) FLAT_CORNER=$(word 3,$(subst -, ,$*)) \
	  FLAT_SDC=$(call flat_sdc,$*) FLAT_REPORT=$@ \
	  TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(word 3,$(subst -, ,$*)).spef \
	  BANK_SPEF=$(FLAT_BANK_RUN)/parasitics/$(word 3,$(subst -, ,$*)).spef)

# the same on B0's runs
flat-timing-b0:
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(BUILD)/flat_b0 \
	  FLAT_BANK_RUN=$(BUILD)/signoff/l2_bank_b0 FLAT_TOP_RUN=$(BUILD)/signoff/culion_l2_b0

# seen to fail: the core clock cut to 800 ps
flat-timing-fails:
	mkdir -p $(FLAT_DIR)/bad
	sed 's/-name clk -period 1.000000/-name clk -period 0.800000/' $(call flat_sdc,func-setup-SS) > $(FLAT_DIR)/bad/culion_l2.func.sdc
	grep -q -- "-name clk -period 0.800000" $(FLAT_DIR)/bad/culion_l2.func.sdc
	! $(MAKE) --no-print-directory flat-timing-bad
	@echo "flat-timing-fails: flat timing failed at an 800 ps clock, as it must"

flat-timing-bad:
	$(call layout,flow/flat_timing.tcl,$(FLAT_DIR)/bad/func-setup-SS.log,$(FLAT_ENV) \
	  FLAT_MODE=func FLAT_CHECK=setup FLAT_CORNER=SS FLAT_SDC=$(FLAT_DIR)/bad/culion_l2.func.sdc \
	  FLAT_REPORT=$(FLAT_DIR)/bad/func-setup-SS.rpt \
	  TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/SS.spef BANK_SPEF=$(FLAT_BANK_RUN)/parasitics/SS.spef)

# cells that layout added to each level's synthesized netlist, by class
cell-classes: $(BUILD)/l2_bank/6_final.def $(BUILD)/culion_l2/6_eco.def
	python3 scripts/cell_classes.py --title l2_bank --synth $(BUILD)/l2_bank/synth/l2_bank.v --def $(BUILD)/l2_bank/6_final.def
	python3 scripts/cell_classes.py --title culion_l2 --synth $(BUILD)/culion_l2/synth/culion_l2.v --def $(BUILD)/culion_l2/6_eco.def

clean:
	rm -rf $(BUILD)/*
