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

# laypnr's tree builder takes bounds that OpenROAD's lacks: skew (ps),
# routing's share included, and the slew aimed at the register clock pins
# (ps, at the slow corner, which keeps the typical one under 60 ps). The
# clock tree stage passes them in CTS_ARGS.
LAYOUT_CTS_ARGS ?= -max_skew 20 -max_slew 70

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

# The landing checks prove the placed bank within 15 minutes of wall time.
CI_EQUIVALENCE_SETTINGS := EQCHECK_WALL=900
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

# constraints that match nothing
# $(call clean_constraints,LOG) fails when the layout tool, reading the SDC,
# found a name that matches nothing.
define clean_constraints
! grep -E "STA-0(366|367|368|369|370|371|372)\]|not found\.$$" $(1)
endef

# equivalence of a netlist with scan chains
# $(call scan_equivalence,FOLDER,WORK,NETLIST,TOP,RTL,CLOCKS,MACRO_LIBS,SCAN_ENABLE,SCAN_OUTPUTS)
# proves NETLIST against the RTL in the folder FOLDER/WORK, with the scan
# enable held at 0 and the scan outputs taken off both sides, since the RTL
# ties them to 0 and the netlist drives them from its chains. The reference
# is written anew for each check, which takes a second.
define scan_equivalence
mkdir -p $(1)/$(2)
$(GATESYN) ref --top $(4) $(foreach lib,$(EQCHECK_LIBS) $(7),--lib $(lib)) $(foreach dir,$(SYNTH_INCLUDE),-I $(dir)) \
  $(foreach port,$(9),--remove-port $(port)) --findings $(1)/$(2)/reference.found -o $(1)/$(2)/reference.v $(5) \
  > $(1)/$(2)/reference.log 2>&1 || { tail -30 $(1)/$(2)/reference.log; exit 1; }
sed -z ${foreach port,${9},-e 's/\n *${port},\n/\n/' -e 's/,\n *${port});/);/' -e 's/\n\( *\)output\( [^;\n]*\)\? ${port};/\n\1wire\2 ${port};/'} \
  $(3) > $(1)/$(2)/netlist.v
! grep -E "^ *output.* ($(subst $(space),|,$(strip $(9))));" $(1)/$(2)/netlist.v
cd $(realpath $(1)) && printf '%s\n' \
  "input_paths:" \
  "  - ['$(2)/reference.v', '$(2)/reference.v.boxes']" \
  "  - ['$(2)/netlist.v', '$(2)/reference.v.boxes']" \
  "verilog_design1_top: '$(4)'" \
  "verilog_design2_top: '$(4)'" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQCHECK_LIBS) $(7),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(6),'$(clock)'))]" \
  "constants: {$(subst @,$(space),$(subst $(space),$(comma)$(space),$(addsuffix :@0,$(8))))}" \
  "hints: ['synth/stages']" \
  "budget_wall_s: $(EQCHECK_WALL)" \
  "threads: $(THREADS)" \
  "report_json: '$(2)/equivalence.json'" \
  > $(2)/equivalence.yaml && \
  $(EQCHECK) --config $(2)/equivalence.yaml > $(2)/equivalence.log 2>&1 || { tail -30 $(2)/equivalence.log; exit 1; }
grep -h "Verdict" $(1)/$(2)/equivalence.log
endef

# $(call equivalence_refuted,LOG) passes only where the check found a
# difference, not where it ran out of budget or refused an input.
define equivalence_refuted
grep -h "Verdict: NOT-EQUIVALENT (exit 1)" $(1)
endef

# gate-level simulation
# $(call simulate_netlist,FILE_LIST,TOP,LOG,PLUSARGS) runs a bench over
# netlists and the kit's cell models, in four states from an unknown start,
# with the cells' timing blocks off. It exits 1 on $$error.
define simulate_netlist
$(POPPY) sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(THREADS) --build-threads $(THREADS) $(4) > $(3) 2>&1
endef
