# Tool commands: synthesis (gatesyn), layout (laypnr), simulation (poppy)
# and equivalence (eqcheck). The flow's own scripts name none of them.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_TAGS ?= L R SL

# synthesis
# $(call synthesize,TOP,OUT,RTL,SDC,MACRO_LIBS) runs tools/synth.tcl at the
# slow corner and leaves the netlist OUT/TOP.v, the register record, the
# reference and the stages for the equivalence check, and the reports.
# The SDC reads signoff's port budget helper, so it may read /opt/signoff.
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_INCLUDE ?= rtl

define synthesize
mkdir -p $(2)
env SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(3)' SYNTH_SDC='$(4)' \
  SYNTH_MACRO_LIBS='$(5)' SYNTH_INCLUDE='$(SYNTH_INCLUDE)' \
  SYNTH_THREADS=$(THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
  PLATFORM_DIR='$(PLATFORM_DIR)' VT_TAGS='$(VT_TAGS)' \
  $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
grep -h "FLOW-040\|PROOF-001" $(2)/synth.log
endef

# layout
# $(call layout,SCRIPT,LOG,ENVIRONMENT) runs one stage of the flow. Files in
# FLOW_HOOKS hold the layout tool's own commands, which each stage sources
# once its design and constraints are loaded; none is on by default
# (FLOW_HOOKS=tools/hooks/signoff_aim.tcl aims every step at sign-off).
FLOW_HOOKS ?=

define layout
mkdir -p $(dir $(2))
env $(3) PLATFORM_DIR='$(PLATFORM_DIR)' VT_TAGS='$(VT_TAGS)' FLOW_HOOKS='$(FLOW_HOOKS)' \
  $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# equivalence
# $(call equivalence,FOLDER,TOP,CLOCKS,MACRO_LIBS) proves FOLDER/synth/TOP.v
# against FOLDER/synth/reference.v with the synthesis stages as hints; the
# macros are compared at their pins. The checker runs in the real folder,
# with its inputs one folder below.
EQCHECK_WALL ?= 3600
EQCHECK_LIBS = $(filter-out %FAKE.lib,$(wildcard $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*)))

define equivalence
cd $(realpath $(1)) && printf '%s\n' \
  "input_paths:" \
  "  - ['synth/reference.v', 'synth/reference.v.boxes']" \
  "  - ['synth/$(2).v', 'synth/reference.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQCHECK_LIBS) $(4),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(3),'$(clock)'))]" \
  "hints: ['synth/stages']" \
  "budget_wall_s: $(EQCHECK_WALL)" \
  "threads: $(THREADS)" \
  "report_json: 'synth/equivalence.json'" \
  > equivalence.yaml && \
  $(EQCHECK) --config equivalence.yaml > synth/equivalence.log 2>&1 || { tail -30 synth/equivalence.log; exit 1; }
endef
empty :=
space := $(empty) $(empty)
comma := ,

# simulation
# $(call simulate,FILE_LIST,TOP,SEED) compiles and runs a bench in four
# states; it exits 1 on $$error or a failed assertion.
define simulate
$(POPPY) sim -f $(1) --top $(2) --seed $(3)
endef
