# B0 stepping: resynthesis of the changed RTL, the metal-only ECO of each
# level on its A0 routed database, the bank's views and both GDS

B0_DIR := $(BUILD)/b0
B0_BANK_DIR := $(B0_DIR)/l2_bank
B0_TOP_DIR := $(B0_DIR)/culion_l2
A0_BANK_ODB ?= $(BUILD)/l2_bank/6_final.odb
A0_TOP_ODB ?= $(BUILD)/culion_l2/6_eco.odb
B0_PATCHES := eco/demand_first/rtl.patch eco/hint_sleep/rtl.patch

.PHONY: b0 b0-bank b0-rtl b0-synth b0-bank-eco b0-bank-views b0-bank-gds b0-top-eco b0-top-gds b0-gds \
  b0-netlists b0-bank-partial b0-top-partial

b0: b0-synth b0-bank-views b0-gds b0-netlists

# the bank's part alone, which reads only the A0 bank
b0-bank: $(B0_BANK_DIR)/synth/l2_bank.v b0-bank-views b0-bank-gds

# Content stamps
# A stage is redone when the content of an input changes, not its date:
# the A0 databases are written again by every A0 run, often unchanged.
# Steps of make signoff that run side by side may renew one stamp at once,
# so each writes its own temporary file.
define content_stamp
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@new=$$@.$$$$$$$$; cat $(2) | md5sum > $$$$new && { cmp -s $$$$new $$@ && rm $$$$new || mv $$$$new $$@; }
endef
.PHONY: FORCE
FORCE:

$(eval $(call content_stamp,$(B0_DIR)/stamps/a0_bank.md5,$(A0_BANK_ODB)))
$(eval $(call content_stamp,$(B0_DIR)/stamps/a0_top.md5,$(A0_TOP_ODB)))
$(eval $(call content_stamp,$(B0_DIR)/stamps/patches.md5,$(B0_PATCHES) $(sort $(wildcard rtl/*.sv))))

# Changed RTL
# The patched source copy of the ECO stage (b0-source) where it exists,
# else a copy of rtl/ with the B0 patches applied.
ifdef ECO_SRC
B0_RTL_DIR := $(ECO_SRC)/rtl
B0_RTL_READY := $(ECO_SRC)/patches.txt
else
B0_RTL_DIR := $(B0_DIR)/rtl
B0_RTL_READY := $(B0_RTL_DIR)/.patched

$(B0_RTL_READY): $(B0_DIR)/stamps/patches.md5
	rm -rf $(B0_RTL_DIR)
	cp -r rtl $(B0_RTL_DIR)
	for patch in $(B0_PATCHES); do patch -d $(B0_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
endif

b0-rtl: $(B0_RTL_READY)

# Synthesis
# Same settings as A0. The top reads the B0 bank's slow view.
B0_BANK_RTL := $(patsubst rtl/%,$(B0_RTL_DIR)/%,$(BANK_RTL))
B0_TOP_RTL := $(patsubst rtl/%,$(B0_RTL_DIR)/%,$(TOP_SYNTH_RTL))

b0-synth: $(B0_BANK_DIR)/synth/l2_bank.v $(B0_TOP_DIR)/synth/culion_l2.v

$(B0_BANK_DIR)/synth/l2_bank.v $(B0_TOP_DIR)/synth/culion_l2.v: SYNTH_INCLUDE = $(B0_RTL_DIR)

$(B0_BANK_DIR)/synth/l2_bank.v: $(B0_RTL_READY) $(BANK_SDC) tools/synth.tcl
	$(call synthesize,l2_bank,$(B0_BANK_DIR)/synth,$(B0_BANK_RTL),$(BANK_SDC),$(BANK_MACRO_LIBS))

$(B0_TOP_DIR)/synth/culion_l2.v: $(B0_RTL_READY) constraints/culion_l2.func.sdc tools/synth.tcl $(B0_BANK_DIR)/views/l2_bank_ss.lib
	$(call synthesize,culion_l2,$(B0_TOP_DIR)/synth,$(B0_TOP_RTL),constraints/culion_l2.func.sdc,$(B0_BANK_DIR)/views/l2_bank_ss.lib)

# Bank ECO
B0_BANK_ENV = $(BANK_LAYOUT_ENV) $(BANK_REPAIR_ENV) RESULTS_DIR=$(B0_BANK_DIR) REPORTS_DIR=$(B0_BANK_DIR)/reports
B0_ECO_SCRIPTS := flow/b0/eco.tcl flow/load.tcl

b0-bank-eco: $(B0_BANK_DIR)/6_final.odb

$(B0_BANK_DIR)/6_final.odb: $(B0_DIR)/stamps/a0_bank.md5 flow/b0/bank_eco.tcl $(B0_ECO_SCRIPTS) $(BANK_SDC)
	$(call layout,flow/b0/bank_eco.tcl,$(B0_BANK_DIR)/logs/6_eco.log,$(B0_BANK_ENV) A0_ODB=$(A0_BANK_ODB))
	grep -h "^eco:" $(B0_BANK_DIR)/logs/6_eco.log

# Bank views, one corner a session, as for A0
b0-bank-views: $(B0_BANK_DIR)/views/l2_bank.lef $(foreach corner,ss tt ff,$(B0_BANK_DIR)/views/l2_bank_$(corner).lib)

$(B0_BANK_DIR)/views/l2_bank.views.sdc: $(BANK_SDC)
	mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

$(B0_BANK_DIR)/views/l2_bank_%.lib: $(B0_BANK_DIR)/6_final.odb $(B0_BANK_DIR)/views/l2_bank.views.sdc flow/l2_bank/views.tcl $(BANK_LOAD)
	$(call layout,flow/l2_bank/views.tcl,$(B0_BANK_DIR)/logs/views_$*.log,$(BANK_LAYOUT_ENV) \
	  RESULTS_DIR=$(B0_BANK_DIR) SDC_FILE=$(B0_BANK_DIR)/views/l2_bank.views.sdc VIEW_STAGE=6_final \
	  LIB_CORNER=$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$*))))

$(B0_BANK_DIR)/views/l2_bank.lef: $(B0_BANK_DIR)/views/l2_bank_ss.lib
	test -f $@

# Bank GDS, streamed as A0's
B0_BANK_FINAL := $(B0_BANK_DIR)/final

b0-bank-gds: $(B0_BANK_FINAL)/l2_bank.gds

$(B0_BANK_FINAL)/klayout.lyt: $(B0_BANK_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(BANK_CELL_LEFS) $(BANK_MACRO_LEFS) \
	  --reference-dir $(B0_BANK_FINAL)

$(B0_BANK_FINAL)/l2_bank.gds: $(B0_BANK_DIR)/6_final.odb $(B0_BANK_FINAL)/klayout.lyt
	env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=l2_bank -rd in_def=$(B0_BANK_FINAL)/l2_bank.def \
	  -rd in_files='$(BANK_CELL_GDS)' -rd seal_file= -rd out_file=$@ -rd tech_file=$(B0_BANK_FINAL)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(B0_BANK_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(B0_BANK_DIR)/logs/6_gds.log; exit 1; }
	grep -h "LEF Cell\|orphan\|matching GDS" $(B0_BANK_DIR)/logs/6_gds.log | sort | uniq -c

# Top ECO
# The top is timed with the B0 bank's views, as the A0 ECO stage was with
# A0's.
B0_TOP_ENV = $(TOP_BACKEND_ENV) RESULTS_DIR=$(B0_TOP_DIR) REPORTS_DIR=$(B0_TOP_DIR)/reports \
  MACRO_LEFS=$(B0_BANK_DIR)/views/l2_bank.lef MACRO_LIBS=$(B0_BANK_DIR)/views/l2_bank_ss.lib \
  FAST_MACRO_LIBS=$(B0_BANK_DIR)/views/l2_bank_ff.lib

b0-top-eco: $(B0_TOP_DIR)/6_eco.odb

$(B0_TOP_DIR)/6_eco.odb: private FLOW_HOOKS += $(TOP_BACKEND_HOOKS)

$(B0_TOP_DIR)/6_eco.odb: $(B0_DIR)/stamps/a0_top.md5 flow/b0/top_eco.tcl $(B0_ECO_SCRIPTS) $(TOP_SDC) \
  $(B0_BANK_DIR)/views/l2_bank_ss.lib $(B0_BANK_DIR)/views/l2_bank_ff.lib
	$(call layout,flow/b0/top_eco.tcl,$(B0_TOP_DIR)/logs/6_eco.log,$(B0_TOP_ENV) A0_ODB=$(A0_TOP_ODB))
	grep -h "^eco:" $(B0_TOP_DIR)/logs/6_eco.log

# Top GDS, streamed as A0's with the B0 bank's GDS in all eight places
B0_TOP_GDS := $(B0_TOP_DIR)/final/culion_l2.gds

b0-top-gds: $(B0_TOP_GDS)

$(B0_TOP_GDS): $(B0_TOP_DIR)/6_eco.odb $(B0_BANK_FINAL)/l2_bank.gds flow/culion_l2/stream.py
	klayout -zz -r flow/culion_l2/stream.py -rd def_file=$(B0_TOP_DIR)/final/culion_l2.def -rd gds_file=$@ -rd design=culion_l2 \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files='$(abspath $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(B0_BANK_DIR)/views/l2_bank.lef)' \
	  -rd cell_gds='$(abspath $(TOP_CELL_GDS))' -rd block_gds='$(abspath $(B0_BANK_FINAL)/l2_bank.gds)' -rd allow_empty='fakeram.*' \
	  > $(B0_TOP_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(B0_TOP_DIR)/logs/6_gds.log; exit 1; }
	tail -1 $(B0_TOP_DIR)/logs/6_gds.log

b0-gds: $(B0_BANK_FINAL)/l2_bank.gds $(B0_TOP_GDS)

# Netlists of the routed B0 levels, physical cells left out
b0-netlists: $(B0_BANK_DIR)/6_final.v $(B0_TOP_DIR)/6_eco.v

$(B0_BANK_DIR)/6_final.v: $(B0_BANK_DIR)/6_final.odb flow/netlist.tcl
	$(call layout,flow/netlist.tcl,$(B0_BANK_DIR)/logs/6_final.netlist.log,$(B0_BANK_ENV) NETLIST_STAGE=6_final)

$(B0_TOP_DIR)/6_eco.v: $(B0_TOP_DIR)/6_eco.odb flow/netlist.tcl
	$(call layout,flow/netlist.tcl,$(B0_TOP_DIR)/logs/6_eco.netlist.log,$(B0_TOP_ENV) NETLIST_STAGE=6_eco)

# Partial sign-off of B0: start, equivalence, routing, antennas and timing.
# The frozen start is the final DEF beside the A0 database that B0 was cut
# from.
B0_PARTIAL ?= frozen,equiv,routing,antenna,timing

b0-bank-partial: $(B0_BANK_FINAL)/l2_bank.gds $(B0_BANK_DIR)/synth/l2_bank.v
	signoff run signoff/l2_bank_b0.toml --only $(B0_PARTIAL) -D a0_def=$(dir $(A0_BANK_ODB))final/l2_bank.def \
	  -j $(THREADS) --out $(BUILD)/signoff/l2_bank_b0.partial

b0-top-partial: $(B0_TOP_GDS) $(B0_TOP_DIR)/synth/culion_l2.v
	signoff run signoff/culion_l2_b0.toml --only $(B0_PARTIAL) -D a0_def=$(dir $(A0_TOP_ODB))final/culion_l2.def \
	  -j $(THREADS) --out $(BUILD)/signoff/culion_l2_b0.partial
