# Own sign-off checks: the four-state reset check, scan shift through every
# chain and the SLVT share, each with a case that must fail

# The checkpoint checked at each level, placed by default (6_final for the
# routed bank, 6_eco for the routed top)
TEST_DIR := $(BUILD)/tests
TEST_STAGE ?= 3_place
BANK_TEST_STAGE ?= $(TEST_STAGE)
TOP_TEST_STAGE ?= $(TEST_STAGE)
BANK_TEST_NETLIST ?= $(BANK_DIR)/$(BANK_TEST_STAGE).v
TOP_TEST_NETLIST ?= $(TOP_DIR)/$(TOP_TEST_STAGE).v
BANK_TEST_DEF ?= $(BANK_DIR)/$(BANK_TEST_STAGE).def
TOP_TEST_DEF ?= $(TOP_DIR)/$(TOP_TEST_STAGE).def

.PHONY: own-checks xcheck xcheck-fails scan-shift scan-shift-fails check-vt check-vt-fails

own-checks: xcheck scan-shift check-vt

# netlists of the top's checkpoints, banks as instances
TOP_NETLIST_STAGES := 3_place 3_spares 4_cts 5_route 6_eco

$(foreach stage,$(TOP_NETLIST_STAGES),$(TOP_DIR)/$(stage).v): $(TOP_DIR)/%.v: $(TOP_DIR)/%.odb flow/netlist.tcl $(TOP_LOAD)
	$(call layout,flow/netlist.tcl,$(TOP_DIR)/logs/$*.netlist.log,$(TOP_LAYOUT_ENV) NETLIST_STAGE=$*)

# cell models
# The kit has models of its RVT cells only, so each Vt, physical-only cells
# included, gets a renamed copy. Flop and latch outputs get 10 ps, because in
# a zero-delay run a flop whose clock passes a clock gate or a tree buffer
# sees its edge after its neighbours and would take their new value.
SIM_CELLS := $(TEST_DIR)/asap7_cells.v
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
SIM_MACROS := sim/fakeram_256x128.v sim/fakeram7_64x28.v

$(SIM_CELLS): $(KIT_CELL_MODELS)
	test -n "$(KIT_CELL_MODELS)"
	mkdir -p $(dir $@)
	for vt in $(VT_TAGS); do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' $(KIT_CELL_MODELS) || exit 1; \
	done > $@
	grep -q "buf #0.01 (QN, " $@

BANK_SIM_FILES = $(SIM_CELLS) $(SIM_MACROS) $(BANK_TEST_NETLIST)
TOP_SIM_FILES = $(BANK_SIM_FILES) $(TOP_TEST_NETLIST) rtl/l2_pkg.sv

# $(call run_bench,NAME,FILES,TOP,PLUSARGS) runs one bench, which must
# pass, and prints its verdict
define run_bench
mkdir -p $(TEST_DIR)
printf '%s\n' $(2) > $(TEST_DIR)/$(1).f
$(call simulate_netlist,$(TEST_DIR)/$(1).f,$(3),$(TEST_DIR)/$(1).log,$(4)) || { tail -30 $(TEST_DIR)/$(1).log; exit 1; }
grep -h " PASS " $(TEST_DIR)/$(1).log
endef

# four-state reset check
# Control outputs of the bank and of the top with its eight banks must be
# known from late in reset on, also through a few reads, a write and a snoop.
xcheck: $(SIM_CELLS) $(BANK_TEST_NETLIST) $(TOP_TEST_NETLIST)
	$(call run_bench,xcheck_bank,$(BANK_SIM_FILES) tests/xcheck_tb.sv,xcheck_bank_tb)
	$(call run_bench,xcheck_top,$(TOP_SIM_FILES) tests/xcheck_tb.sv,xcheck_top_tb)

# The same check on a copy of the bank whose out_valid flop takes its own
# output in place of its next state, so that its reset no longer reaches it.
XCHECK_BROKEN_FLOP := u_out_arb.out_valid

xcheck-fails: $(SIM_CELLS) $(BANK_TEST_NETLIST)
	mkdir -p $(TEST_DIR)/broken
	awk -v name='$(XCHECK_BROKEN_FLOP)' ' \
	  $$1 ~ /^SDFH/ && index($$2, "\\" name "$$") == 1 {inst = 1; text = ""} \
	  inst {text = text $$0 "\n"; if (/;$$/) {match(text, /\.QN\([^)]*\)/); qn = substr(text, RSTART + 4, RLENGTH - 5); \
	    sub(/\.D\([^)]*\)/, ".D(" qn ")", text); printf "%s", text; inst = 0}; next} \
	  {print}' $(BANK_TEST_NETLIST) > $(TEST_DIR)/broken/xcheck_bank.v
	diff $(BANK_TEST_NETLIST) $(TEST_DIR)/broken/xcheck_bank.v || true
	! cmp -s $(BANK_TEST_NETLIST) $(TEST_DIR)/broken/xcheck_bank.v
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(TEST_DIR)/broken/xcheck_bank.v tests/xcheck_tb.sv > $(TEST_DIR)/broken/xcheck_bank.f
	! $(call simulate_netlist,$(TEST_DIR)/broken/xcheck_bank.f,xcheck_bank_tb,$(TEST_DIR)/broken/xcheck_bank.log)
	grep -m 3 "XCHECK unknown at .* out_valid = x" $(TEST_DIR)/broken/xcheck_bank.log
	grep "XCHECK FAIL" $(TEST_DIR)/broken/xcheck_bank.log
	@echo "xcheck-fails: the check found the flop without reset, as it must"

# scan shift through every chain
# The benches learn each chain's length from the flush. The chains together
# must hold every scan flop of the netlists.
BANK_SCAN_FLOPS = $$(grep -c '^ *SDFH' $(BANK_TEST_NETLIST))
TOP_SCAN_FLOPS = $$(( $$(grep -c '^ *SDFH' $(TOP_TEST_NETLIST)) + $$(grep -c '^ *l2_bank ' $(TOP_TEST_NETLIST)) * $(BANK_SCAN_FLOPS) ))

scan-shift: $(SIM_CELLS) $(BANK_TEST_NETLIST) $(TOP_TEST_NETLIST)
	$(call run_bench,scan_bank,$(BANK_SIM_FILES) tests/scan_tb.sv,scan_bank_tb,+flops=$(BANK_SCAN_FLOPS))
	$(call run_bench,scan_top,$(TOP_SIM_FILES) tests/scan_tb.sv,scan_top_tb,+flops=$(TOP_SCAN_FLOPS))
	@echo "scan-shift: chains traced on $(BANK_TEST_NETLIST) and $(TOP_TEST_NETLIST)"

# The same shift on a copy of the bank whose hundredth scan flop takes 0 at
# its scan input, which cuts one chain in two.
scan-shift-fails: $(SIM_CELLS) $(BANK_TEST_NETLIST)
	mkdir -p $(TEST_DIR)/broken
	awk '/^ *SDFH/ {flops++} flops == 100 && sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") {flops++} {print}' \
	  $(BANK_TEST_NETLIST) > $(TEST_DIR)/broken/scan_bank.v
	diff $(BANK_TEST_NETLIST) $(TEST_DIR)/broken/scan_bank.v || true
	! cmp -s $(BANK_TEST_NETLIST) $(TEST_DIR)/broken/scan_bank.v
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(TEST_DIR)/broken/scan_bank.v tests/scan_tb.sv > $(TEST_DIR)/broken/scan_bank.f
	! $(call simulate_netlist,$(TEST_DIR)/broken/scan_bank.f,scan_bank_tb,$(TEST_DIR)/broken/scan_bank.log,+flops=$(BANK_SCAN_FLOPS))
	grep "SCAN chain .* FAIL" $(TEST_DIR)/broken/scan_bank.log
	grep "SCAN FAIL" $(TEST_DIR)/broken/scan_bank.log
	@echo "scan-shift-fails: the shift found the cut chain, as it must"

# SLVT share of each level, at most 35% of its standard cells
SLVT_MAX_PERCENT := 35

check-vt: $(BANK_TEST_DEF) $(TOP_TEST_DEF)
	python3 scripts/check_vt.py --max-percent $(SLVT_MAX_PERCENT) $^

# A block with 40% SLVT, once its taps are left out, must fail.
check-vt-fails:
	! python3 scripts/check_vt.py --max-percent $(SLVT_MAX_PERCENT) tests/cases/slvt_share.def
	python3 scripts/check_vt.py --max-percent $(SLVT_MAX_PERCENT) tests/cases/slvt_share.def | grep "VT FAIL slvt_case: SLVT 8 of 20 cells"
	@echo "check-vt-fails: the check failed on 40% SLVT, as it must"

# IR drop shared out between the levels, from each level's last whole
# sign-off run
.PHONY: ir-split ir-split-fails
IR_BANK_REPORT ?= $(BUILD)/signoff/l2_bank/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/culion_l2/report.json

ir-split:
	python3 scripts/ir_split.py --bank $(IR_BANK_REPORT) --top $(IR_TOP_REPORT)

# A bank that drops 1.4% must fail, whatever the top's figure.
ir-split-fails:
	! python3 scripts/ir_split.py --bank tests/cases/ir_bank_over.json --top $(IR_TOP_REPORT)
	@echo "ir-split-fails: a bank drop of 1.4% failed, as it must"

# memory macro clocks
# Every tag and data macro of the bank takes the rising edge of clk, in the
# synthesized and the checked netlist. A zero-delay run can't tell a macro on
# the falling edge, since its inputs are steady across it.
MACRO_CLOCK_NETLISTS = $(BANK_DIR)/synth/l2_bank.v $(BANK_TEST_NETLIST)

.PHONY: check-macro-clocks check-macro-clocks-fails
check-macro-clocks: $(MACRO_CLOCK_NETLISTS)
	python3 scripts/check_macro_clocks.py $(MACRO_CLOCK_NETLISTS)

# seen to fail: way 2's tag macro of the synthesized bank behind an inverter
check-macro-clocks-fails: $(BANK_DIR)/synth/l2_bank.v
	mkdir -p $(TEST_DIR)/broken
	sed -e '/^ *fakeram7_64x28 \\g_tag\[2\]\.u_tag_ram\.u_ram /,/);/s/\.clk(clk)/.clk(clk_inverted)/' \
	  -e 's/^endmodule/  wire clk_inverted;\n  INVx1_ASAP7_75t_R clk_inverter (.A(clk), .Y(clk_inverted));\nendmodule/' \
	  $< > $(TEST_DIR)/broken/macro_clock.v
	grep -q "clk(clk_inverted)" $(TEST_DIR)/broken/macro_clock.v
	! python3 scripts/check_macro_clocks.py $(TEST_DIR)/broken/macro_clock.v > $(TEST_DIR)/broken/macro_clock.log
	grep "MISS .*g_tag\[2\]\.u_tag_ram\.u_ram is clocked from clk through 1 inversions" $(TEST_DIR)/broken/macro_clock.log
	@echo "check-macro-clocks-fails: the check found the tag macro on the falling edge, as it must"
