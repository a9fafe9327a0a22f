# Gate-level runs from all-ones and random start states, with a case that must fail

include tools/states.mk

STATES_DIR := $(TEST_DIR)/states
STATES_STARTS := ones random
STATES_SEED ?= 1

# simulator options and plusargs of one start state
states_start = $(call start_state,$(1),$(STATES_SEED)) +state=$(1) +seed=$(STATES_SEED)

.PHONY: states states-fails $(addprefix states-bank-,$(STATES_STARTS)) $(addprefix states-top-,$(STATES_STARTS))

states: $(addprefix states-bank-,$(STATES_STARTS)) $(addprefix states-top-,$(STATES_STARTS))

# the benches' file lists and logs go to the runs' own folder
states $(addprefix states-bank-,$(STATES_STARTS)) $(addprefix states-top-,$(STATES_STARTS)): TEST_DIR = $(STATES_DIR)

$(addprefix states-bank-,$(STATES_STARTS)): states-bank-%: $(SIM_CELLS) $(BANK_TEST_NETLIST)
	$(call run_bench,states_bank_$*,$(BANK_SIM_FILES) rtl/l2_pkg.sv tests/states_tb.sv,states_bank_tb,$(call states_start,$*))

$(addprefix states-top-,$(STATES_STARTS)): states-top-%: $(SIM_CELLS) $(BANK_TEST_NETLIST) $(TOP_TEST_NETLIST)
	$(call run_bench,states_top_$*,$(TOP_SIM_FILES) tests/states_tb.sv,states_top_tb,$(call states_start,$*))

# The all-ones bank run on a copy of the bank whose tag clear counter is tied
# to its last set. The clear then writes set 63 alone and ends after one
# cycle, which leaves the other sets as design review R5 found them.
STATES_BROKEN_COUNTER := u_tag_pipe.clear_set

states-fails: $(SIM_CELLS) $(BANK_TEST_NETLIST)
	mkdir -p $(STATES_DIR)/broken
	awk -v name='$(STATES_BROKEN_COUNTER)' -v tie="1'b1" ' \
	  $$1 ~ /^SDFH/ && index($$2, "\\" name "[") == 1 {inst = 1} \
	  inst {sub(/\.D\([^)]*\)/, ".D(" tie ")"); if (/;$$/) inst = 0} \
	  {print}' $(BANK_TEST_NETLIST) > $(STATES_DIR)/broken/states_bank.v
	diff $(BANK_TEST_NETLIST) $(STATES_DIR)/broken/states_bank.v || true
	test $$(diff $(BANK_TEST_NETLIST) $(STATES_DIR)/broken/states_bank.v | grep -c "^> *\.D(1'b1)") -eq 6
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(STATES_DIR)/broken/states_bank.v rtl/l2_pkg.sv tests/states_tb.sv \
	  > $(STATES_DIR)/broken/states_bank.f
	! $(call simulate_netlist,$(STATES_DIR)/broken/states_bank.f,states_bank_tb,$(STATES_DIR)/broken/states_bank.log,$(call states_start,ones))
	grep -m 3 "WRITE_BACK of line .*, which was never written" $(STATES_DIR)/broken/states_bank.log
	grep "STATES FAIL l2_bank ones: " $(STATES_DIR)/broken/states_bank.log
	@echo "states-fails: without its tag clear the bank wrote back lines never written, and the run failed, as it must"
