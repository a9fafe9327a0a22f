# B0's own checks against A0, and the hand-off views of both revisions

HANDOFF_DIR := $(BUILD)/handoff
B0CHECK_DIR := $(BUILD)/b0checks
B0_DIR ?= $(BUILD)/b0
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_REVISIONS := a0 b0
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
SPARE_USE_LIMIT ?= 30
handoff_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# Inputs of each revision
# A revision's level is its routed DEF and GDS, and the sign-off run that
# read them: its report, which records both files' checksums, and the
# parasitics that it extracted. A0 reads the A0 runs; B0 reads the
# stepping's build and its own sign-off. Each path can be set on make's
# command line.
a0_l2_bank_DEF ?= $(BUILD)/l2_bank/final/l2_bank.def
a0_culion_l2_DEF ?= $(BUILD)/culion_l2/final/culion_l2.def
a0_l2_bank_GDS ?= $(BUILD)/l2_bank/final/l2_bank.gds
a0_culion_l2_GDS ?= $(BUILD)/culion_l2/final/culion_l2.gds
a0_l2_bank_SIGNOFF ?= $(BUILD)/signoff/l2_bank
a0_culion_l2_SIGNOFF ?= $(BUILD)/signoff/culion_l2
a0_BANK_VIEWS ?= $(BUILD)/l2_bank/views

b0_l2_bank_DEF ?= $(B0_DIR)/l2_bank/final/l2_bank.def
b0_culion_l2_DEF ?= $(B0_DIR)/culion_l2/final/culion_l2.def
b0_l2_bank_GDS ?= $(B0_DIR)/l2_bank/final/l2_bank.gds
b0_culion_l2_GDS ?= $(B0_DIR)/culion_l2/final/culion_l2.gds
b0_l2_bank_SIGNOFF ?= $(BUILD)/signoff/l2_bank_b0
b0_culion_l2_SIGNOFF ?= $(BUILD)/signoff/culion_l2_b0
b0_BANK_VIEWS ?= $(B0_DIR)/l2_bank/views

# Settings of each level
# The bank's SRAM views are typical-only and serve every corner. The top
# reads the bank views of its own revision and corner.
HANDOFF_CELL_LEFS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_SS_LIBS = $(filter-out %FAKE.lib,$(wildcard $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*)))
handoff_env = $(if $(filter l2_bank,$(2)),$(BANK_LAYOUT_ENV),$(TOP_LAYOUT_ENV) MACRO_LEFS=$($(1)_BANK_VIEWS)/l2_bank.lef)
handoff_macro_libs = $(if $(filter l2_bank,$(2)),$(BANK_MACRO_LIBS),$($(1)_BANK_VIEWS)/l2_bank_$(3).lib)
handoff_lefs = $(if $(filter l2_bank,$(2)),$(BANK_MACRO_LEFS),$($(1)_BANK_VIEWS)/l2_bank.lef)

# Content stamps
# The inputs belong to other builds, whose rules must not run from here, so
# targets depend on a stamp of each input's content instead. A missing
# input stops the stamp.
.PHONY: handoff-force
handoff-force:

define handoff_stamp
$(1): handoff-force
	@mkdir -p $$(dir $$@)
	@md5sum $(2) > $$@.new || { rm -f $$@.new; echo "missing input: $(2)"; exit 1; }
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(foreach rev,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),$(foreach kind,DEF GDS, \
  $(eval $(call handoff_stamp,$(HANDOFF_DIR)/stamps/$(rev)_$(level)_$(kind).md5,$($(rev)_$(level)_$(kind)))))))
$(foreach rev,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS), \
  $(eval $(call handoff_stamp,$(HANDOFF_DIR)/stamps/$(rev)_$(level)_SIGNOFF.md5,$(addprefix $($(rev)_$(level)_SIGNOFF)/,report.json parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef)))))
$(foreach rev,$(HANDOFF_REVISIONS), \
  $(eval $(call handoff_stamp,$(HANDOFF_DIR)/stamps/$(rev)_BANK_VIEWS.md5,$($(rev)_BANK_VIEWS)/l2_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$($(rev)_BANK_VIEWS)/l2_bank_$(corner).lib))))

# Netlists of the routed layouts
# $(call handoff_netlist,LAYOUT,REV,LEVEL,OUT,LOG,PHYSICAL) writes the
# netlist of LEVEL's LAYOUT (DEF or database) in REV, with the
# physical-only cells if PHYSICAL is 1.
define handoff_netlist
$(call layout,flow/handoff/netlist.tcl,$(5),$(call handoff_env,$(2),$(3)) \
  NETLIST_LAYOUT=$(1) NETLIST_OUT=$(4) NETLIST_PHYSICAL=$(6))
endef

# Spare use
# Each level's B0 netlist against A0's, physical cells included, so that
# any cell added, removed or swapped shows. The top holds the scheduler
# change and the bank the sleep change, each within its own limit.
.PHONY: b0-spare-use b0-spare-use-fails b0-spare-use-bad

define spare_use_netlist
$(B0CHECK_DIR)/$(1)/$(2).v: $(HANDOFF_DIR)/stamps/$(1)_$(2)_DEF.md5 flow/handoff/netlist.tcl
	$$(call handoff_netlist,$($(1)_$(2)_DEF),$(1),$(2),$$@,$(B0CHECK_DIR)/$(1)/$(2).log,1)
endef
$(foreach rev,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call spare_use_netlist,$(rev),$(level)))))

SPARE_USE_LEFS_l2_bank = $(HANDOFF_CELL_LEFS) $(BANK_MACRO_LEFS)
SPARE_USE_LEFS_culion_l2 = $(HANDOFF_CELL_LEFS) $(a0_BANK_VIEWS)/l2_bank.lef
SPARE_USE = python3 scripts/check_spare_use.py --limit $(SPARE_USE_LIMIT)

b0-spare-use: $(foreach rev,a0 b0,$(foreach level,$(LEVELS),$(B0CHECK_DIR)/$(rev)/$(level).v))
	status=0; \
	$(foreach level,$(LEVELS),$(SPARE_USE) --level $(level) --a0 $(B0CHECK_DIR)/a0/$(level).v --b0 $(B0CHECK_DIR)/b0/$(level).v \
	  --lef $(SPARE_USE_LEFS_$(level)) > $(B0CHECK_DIR)/spare_use.$(level).log 2>&1 || status=1; \
	  cat $(B0CHECK_DIR)/spare_use.$(level).log;) \
	exit $$status

# Seen to fail, on copies of A0's bank netlist: one with 31 spare NAND
# gates taken off their ties, one with a buffer of the logic swapped for a
# larger one, and one cut short. A copy with one spare used and a tie net
# renamed must pass, since a renamed net is no change.
SPARE_BAD := $(B0CHECK_DIR)/spare_bad
SPARE_UNTIE = /^ NAND2x1_ASAP7_75t_R spare_[0-9]+_nand0 \(\.A\(spare_[0-9]+_low\)/ {sub(/\.A\(spare_[0-9]+_low\)/, ".A(rst_n)"); count++}

b0-spare-use-fails: $(B0CHECK_DIR)/a0/l2_bank.v
	mkdir -p $(SPARE_BAD)
	awk 'count < 31 && $(SPARE_UNTIE) {print}' $< > $(SPARE_BAD)/spares31.v
	test $$(diff $< $(SPARE_BAD)/spares31.v | grep -c '^>') -eq 31
	awk '!done && /^ BUFx2_ASAP7_75t_R [^s\\]/ {sub(/BUFx2_/, "BUFx3_"); done = 1} {print}' $< > $(SPARE_BAD)/master.v
	test $$(diff $< $(SPARE_BAD)/master.v | grep -c '^>') -eq 1
	head -c 1000000 $< > $(SPARE_BAD)/short.v
	awk 'count < 1 && $(SPARE_UNTIE) {print}' $< | sed 's/\<spare_7_low\>/spare_7_low_b0/g' > $(SPARE_BAD)/renamed.v
	! $(MAKE) --no-print-directory b0-spare-use-bad SPARE_BAD_NETLIST=$(SPARE_BAD)/spares31.v > $(SPARE_BAD)/spares31.log 2>&1
	grep "FAIL 31 spare cells used, over the limit of 30" $(SPARE_BAD)/spares31.log
	! $(MAKE) --no-print-directory b0-spare-use-bad SPARE_BAD_NETLIST=$(SPARE_BAD)/master.v > $(SPARE_BAD)/master.log 2>&1
	grep "FAIL .* changed master from BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R" $(SPARE_BAD)/master.log
	! $(MAKE) --no-print-directory b0-spare-use-bad SPARE_BAD_NETLIST=$(SPARE_BAD)/short.v > $(SPARE_BAD)/short.log 2>&1
	grep "FAIL cannot read" $(SPARE_BAD)/short.log
	$(MAKE) --no-print-directory b0-spare-use-bad SPARE_BAD_NETLIST=$(SPARE_BAD)/renamed.v > $(SPARE_BAD)/renamed.log 2>&1
	grep "PASS (1 spare cells used" $(SPARE_BAD)/renamed.log
	@echo "b0-spare-use-fails: the check failed on 31 spares used, a swapped master and a cut netlist, as it must"

b0-spare-use-bad:
	$(SPARE_USE) --level l2_bank --a0 $(B0CHECK_DIR)/a0/l2_bank.v --b0 $(SPARE_BAD_NETLIST) --lef $(SPARE_USE_LEFS_l2_bank)

# Layers
# Every layer below M1 and every placement of B0's GDS against A0's. The
# top's file holds eight banks and takes about six minutes on three
# processes.
.PHONY: b0-layers b0-layers-fails b0-layers-bad
COMPARE_LAYERS = $(HANDOFF_PYTHON) scripts/compare_layers.py --threads 3

b0-layers: $(foreach rev,a0 b0,$(foreach level,$(LEVELS),$(HANDOFF_DIR)/stamps/$(rev)_$(level)_GDS.md5))
	mkdir -p $(B0CHECK_DIR)
	status=0; \
	$(foreach level,$(LEVELS),$(COMPARE_LAYERS) --top $(level) --a0 $(a0_$(level)_GDS) --b0 $(b0_$(level)_GDS) \
	  > $(B0CHECK_DIR)/layers.$(level).log 2>&1 || status=1; \
	  cat $(B0CHECK_DIR)/layers.$(level).log;) \
	exit $$status

# Seen to fail, on copies of A0's bank GDS: one with a NAND2 at the top
# level moved east by one placement site (0.054 um), and one with a
# polygon added on the gate layer.
LAYERS_BAD := $(B0CHECK_DIR)/layers_bad

b0-layers-fails: $(HANDOFF_DIR)/stamps/a0_l2_bank_GDS.md5
	mkdir -p $(LAYERS_BAD)
	$(HANDOFF_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	  inst = next(i for i in top.each_inst() if i.cell.name.startswith("NAND2x1_")); \
	  inst.transform(db.Trans(round(0.054 / layout.dbu), 0)); layout.write(sys.argv[2])' \
	  $(a0_l2_bank_GDS) $(LAYERS_BAD)/moved.gds
	$(HANDOFF_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(7, 0)).insert(db.DBox(60.0, 100.0, 60.2, 100.5).to_itype(layout.dbu)); \
	  layout.write(sys.argv[2])' $(a0_l2_bank_GDS) $(LAYERS_BAD)/poly.gds
	! $(MAKE) --no-print-directory b0-layers-bad LAYERS_BAD_GDS=$(LAYERS_BAD)/moved.gds > $(LAYERS_BAD)/moved.log 2>&1
	grep "FAIL 2 placements differ" $(LAYERS_BAD)/moved.log
	grep "only in B0: NAND2x1_" $(LAYERS_BAD)/moved.log
	! $(MAKE) --no-print-directory b0-layers-bad LAYERS_BAD_GDS=$(LAYERS_BAD)/poly.gds > $(LAYERS_BAD)/poly.log 2>&1
	grep "FAIL layer 7/0 gate differs: 0 shapes only in A0, 1 only in B0" $(LAYERS_BAD)/poly.log
	@echo "b0-layers-fails: the comparison failed on a cell moved by a site and on an added gate polygon, as it must"

b0-layers-bad:
	$(COMPARE_LAYERS) --top l2_bank --a0 $(a0_l2_bank_GDS) --b0 $(LAYERS_BAD_GDS)

# Hand-off views
# For each revision and level: the merged GDS, the abstract, timing models
# at SS, TT and FF, the netlist without physical-only cells, the
# parasitics of each corner, standalone constraints of each mode, and a
# manifest. The bank's abstract and models are the views that the top of
# the same revision was built with. The top's are written here, as the
# bank's are, one corner a session from constraints without port drivers.
.PHONY: handoff-a0 handoff-b0 handoff-sdc-fails handoff-sdc-bad
HANDOFF_STA ?= sta

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/,$(2).gds $(2).lef $(2).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(2).$(mode).sdc))
handoff_check_libs = $(HANDOFF_SS_LIBS) $(if $(filter l2_bank,$(2)),$(BANK_MACRO_LIBS),$(HANDOFF_DIR)/$(1)/l2_bank/l2_bank_ss.lib)
# The report names build files by their path in build/; the file is looked
# up by its path below $(BUILD), since a B0 report also holds the A0 layout
# of the same name that its [frozen] table starts from.
HANDOFF_SIGNED = python3 -c 'import json, os, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
  wanted = os.path.relpath(sys.argv[2], sys.argv[3]); \
  found = [value for key, value in inputs.items() if key.startswith("build/") and os.path.normpath(key[6:]) == wanted]; print(*found)'

# The top's sign-off also read the bank's views and GDS of its revision.
handoff_signed_files = $($(1)_$(2)_DEF) $($(1)_$(2)_GDS) $(if $(filter culion_l2,$(2)),$($(1)_l2_bank_GDS) \
  $($(1)_BANK_VIEWS)/l2_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$($(1)_BANK_VIEWS)/l2_bank_$(corner).lib))
handoff_signed_stamps = $(foreach kind,DEF GDS SIGNOFF,$(HANDOFF_DIR)/stamps/$(1)_$(2)_$(kind).md5) \
  $(if $(filter culion_l2,$(2)),$(HANDOFF_DIR)/stamps/$(1)_l2_bank_GDS.md5 $(HANDOFF_DIR)/stamps/$(1)_BANK_VIEWS.md5)

define handoff_rules
$(HANDOFF_DIR)/$(1)/work/$(2)/signed.txt: $(call handoff_signed_stamps,$(1),$(2))
	$$(call handoff_signed,$(call handoff_signed_files,$(1),$(2)),$($(1)_$(2)_SIGNOFF)/report.json,$$@)

$(HANDOFF_DIR)/$(1)/work/$(2)/$(2).odb: $(HANDOFF_DIR)/$(1)/work/$(2)/signed.txt $(HANDOFF_DIR)/stamps/$(1)_BANK_VIEWS.md5 flow/handoff/layout.tcl
	$$(call layout,flow/handoff/layout.tcl,$(HANDOFF_DIR)/$(1)/work/$(2)/layout.log,$(call handoff_env,$(1),$(2)) \
	  MACRO_LEFS='$(call handoff_lefs,$(1),$(2))' LAYOUT_DEF=$($(1)_$(2)_DEF) LAYOUT_OUT=$$@)

$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(HANDOFF_DIR)/$(1)/work/$(2)/signed.txt
	mkdir -p $$(dir $$@)
	cp $($(1)_$(2)_GDS) $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(HANDOFF_DIR)/$(1)/work/$(2)/$(2).odb flow/handoff/netlist.tcl
	$$(call handoff_netlist,$$<,$(1),$(2),$$@,$(HANDOFF_DIR)/$(1)/work/$(2)/netlist.log,0)

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.spef: $(HANDOFF_DIR)/$(1)/work/$(2)/signed.txt
	mkdir -p $$(dir $$@)
	cp $($(1)_$(2)_SIGNOFF)/parasitics/$$(call handoff_upper,$$*).spef $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).%.sdc: $(HANDOFF_DIR)/$(1)/work/$(2)/$(2).odb constraints/$(2).%.sdc flow/handoff/sdc.tcl flow/load.tcl
	mkdir -p $$(dir $$@)
	$$(call layout,flow/handoff/sdc.tcl,$(HANDOFF_DIR)/$(1)/work/$(2)/sdc.$$*.log,$(call handoff_env,$(1),$(2)) \
	  MACRO_LIBS='$(call handoff_macro_libs,$(1),$(2),ss)' SDC_FILE=/dev/null SDC_LAYOUT=$$< \
	  SDC_SPEF=$($(1)_$(2)_SIGNOFF)/parasitics/SS.spef SDC_MODE=$$* SDC_MODE_FILE=constraints/$(2).$$*.sdc SDC_OUT=$$@)
	$$(call clean_constraints,$(HANDOFF_DIR)/$(1)/work/$(2)/sdc.$$*.log)

$(HANDOFF_DIR)/$(1)/$(2)/manifest.txt: $(call handoff_files,$(1),$(2))
	cd $$(dir $$@) && { \
	  echo "# $(2) $(1) hand-off: file, bytes and SHA-256, written by flow/handoff.mk"; \
	  for file in $$(notdir $$^); do echo "$$$$file $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -d ' ' -f 1)"; done; \
	} > manifest.txt.new && mv manifest.txt.new manifest.txt

.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(HANDOFF_DIR)/$(1)/$(2)/manifest.txt
	$(foreach mode,$(HANDOFF_MODES),$$(call handoff_check_sdc,$(HANDOFF_DIR)/$(1)/$(2)/$(2).$(mode).sdc,$(HANDOFF_DIR)/$(1)/work/$(2)/check.$(mode).log,$(HANDOFF_DIR)/$(1)/$(2)/$(2).v,$(2),$(call handoff_check_libs,$(1),$(2)),$(HANDOFF_DIR)/$(1)/$(2)/$(2)_ss.spef)
	)
	$$(call handoff_check_views,$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).lib),$(2),$(HANDOFF_DIR)/$(1)/work/$(2)/check.views.log)
	$$(call handoff_check_gds,$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds,$(2))
	$$(call handoff_check_manifest,$(HANDOFF_DIR)/$(1)/$(2))
endef

# $(call handoff_signed,FILES,REPORT,OUT) lists FILES with their SHA-256,
# and fails unless the sign-off report REPORT holds each file by its path
# with that checksum. OUT keeps its date while its content stays.
define handoff_signed
mkdir -p $(dir $(3))
for file in $(1); do \
  signed=$$($(HANDOFF_SIGNED) $(2) $$file $(BUILD)); \
  actual=$$(sha256sum $$file | cut -d ' ' -f 1); \
  if [ "$$signed" != "$$actual" ]; then \
    echo "$$file ($$actual) is not the file that $(2) records ($${signed:-none})" >&2; exit 1; fi; \
  echo "$$file $$actual"; \
done > $(3).new
cmp -s $(3).new $(3) && rm $(3).new || mv $(3).new $(3)
endef

# $(call handoff_check_views,LEF,LIBS,TOP,LOG) reads the abstract and the
# timing models and compares their pins.
define handoff_check_views
$(call layout,flow/handoff/check_views.tcl,$(4),CHECK_TOP=$(3) CHECK_LEF=$(1) CHECK_LIBS='$(2)')
grep "^check:\|^FAIL" $(4)
endef

# $(call handoff_check_gds,GDS,TOP) opens GDS and fails unless TOP is its
# only top cell.
define handoff_check_gds
$(HANDOFF_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  tops = [c.name for c in layout.top_cells()]; print("check: GDS top cells", *tops); sys.exit(tops != [sys.argv[2]])' $(1) $(2)
endef

# $(call handoff_check_manifest,DIR) checks every file of DIR's manifest
# against its size and checksum.
define handoff_check_manifest
cd $(1) && tail -n +2 manifest.txt | while read file size sum; do \
  test "$$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)" = "$$size $$sum" || { echo "$$file does not match the manifest"; exit 1; }; \
done
echo "check: $(1) matches its manifest"
endef

# $(call handoff_check_sdc,SDC,LOG,NETLIST,TOP,LIBS,SPEF) reads SDC back
# in a fresh timing session, and then SPEF for the worst slack. It fails on
# any warning or error from the constraints on.
define handoff_check_sdc
env CHECK_SDC=$(1) CHECK_NETLIST=$(3) CHECK_TOP=$(4) CHECK_LIBS='$(5)' CHECK_SPEF=$(6) \
  $(HANDOFF_STA) -no_init -no_splash -exit flow/handoff/check_sdc.tcl > $(2) 2>&1 || { grep "^check:\|^FAIL\|^Error" $(2); exit 1; }
grep "^check:\|^worst slack" $(2)
! sed -n '/^check: reading/,$$p' $(2) | grep -i "warning\|error"
endef

# The bank's abstract and models are those of its revision's build.
define handoff_bank_views
$(HANDOFF_DIR)/$(1)/l2_bank/l2_bank.lef: $(HANDOFF_DIR)/stamps/$(1)_BANK_VIEWS.md5
	mkdir -p $$(dir $$@)
	cp $($(1)_BANK_VIEWS)/l2_bank.lef $$@

$(HANDOFF_DIR)/$(1)/l2_bank/l2_bank_%.lib: $(HANDOFF_DIR)/stamps/$(1)_BANK_VIEWS.md5
	mkdir -p $$(dir $$@)
	cp $($(1)_BANK_VIEWS)/l2_bank_$$*.lib $$@
endef

define handoff_top_views
$(HANDOFF_DIR)/$(1)/work/culion_l2/culion_l2.views.sdc: constraints/culion_l2.func.sdc
	mkdir -p $$(dir $$@)
	sed '/^set_driving_cell/d' $$< > $$@

$(HANDOFF_DIR)/$(1)/culion_l2/culion_l2_%.lib: $(HANDOFF_DIR)/$(1)/work/culion_l2/culion_l2.odb \
  $(HANDOFF_DIR)/$(1)/work/culion_l2/culion_l2.views.sdc flow/handoff/views.tcl flow/load.tcl
	mkdir -p $$(dir $$@)
	$$(call layout,flow/handoff/views.tcl,$(HANDOFF_DIR)/$(1)/work/culion_l2/views_$$*.log,$(call handoff_env,$(1),culion_l2) \
	  MACRO_LIBS=$($(1)_BANK_VIEWS)/l2_bank_$$*.lib SDC_FILE=$(HANDOFF_DIR)/$(1)/work/culion_l2/culion_l2.views.sdc \
	  VIEW_LAYOUT=$$< VIEW_SPEF=$($(1)_culion_l2_SIGNOFF)/parasitics/$$(call handoff_upper,$$*).spef \
	  VIEW_DIR=$(HANDOFF_DIR)/$(1)/culion_l2 LIB_CORNER=$$(call handoff_upper,$$*))

$(HANDOFF_DIR)/$(1)/culion_l2/culion_l2.lef: $(HANDOFF_DIR)/$(1)/culion_l2/culion_l2_ss.lib
	test -f $$@
endef

$(foreach rev,$(HANDOFF_REVISIONS),$(eval $(call handoff_bank_views,$(rev))) $(eval $(call handoff_top_views,$(rev))) \
  $(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(rev),$(level)))))

handoff-a0: handoff-a0-l2_bank handoff-a0-culion_l2
handoff-b0: handoff-b0-l2_bank handoff-b0-culion_l2

# The standalone check, seen to fail: a copy of A0's bank constraints that
# sources the port budget helper again, takes one budget's clock from it
# and gives another budget as a variable.
HANDOFF_BAD := $(HANDOFF_DIR)/bad

handoff-sdc-fails: $(HANDOFF_DIR)/a0/l2_bank/l2_bank.func.sdc $(HANDOFF_DIR)/a0/l2_bank/l2_bank.v
	mkdir -p $(HANDOFF_BAD)
	awk '/^set_input_delay/ && !input {print "source /opt/signoff/sdc.tcl"; print "set outside [at_mean_arrival clk]"; \
	  sub(/-clock \[get_clocks \{clk\}\]/, "{*}$$outside"); input = 1} \
	  /^set_output_delay 650/ && !output {sub(/650\.0000/, "$$budget"); output = 1} {print}' \
	  $< > $(HANDOFF_BAD)/l2_bank.func.sdc
	diff $< $(HANDOFF_BAD)/l2_bank.func.sdc || true
	! $(MAKE) --no-print-directory handoff-sdc-bad HANDOFF_BAD_SDC=l2_bank.func.sdc > $(HANDOFF_BAD)/check.log 2>&1
	grep "FAIL line [0-9]* sources a file" $(HANDOFF_BAD)/check.log
	grep "FAIL line [0-9]* runs at_mean_arrival" $(HANDOFF_BAD)/check.log
	grep "FAIL line [0-9]* has a port budget without a clock" $(HANDOFF_BAD)/check.log
	grep "FAIL line [0-9]* has a port budget that is not a number" $(HANDOFF_BAD)/check.log
	{ cat $<; echo "set_false_path -from [get_ports {no_such_port}]"; } > $(HANDOFF_BAD)/l2_bank.names.sdc
	! $(MAKE) --no-print-directory handoff-sdc-bad HANDOFF_BAD_SDC=l2_bank.names.sdc > $(HANDOFF_BAD)/names.log 2>&1
	grep -i "warning.*no_such_port" $(HANDOFF_BAD)/names.log
	@echo "handoff-sdc-fails: the standalone check failed on constraints that source the helper or name no port, as it must"

handoff-sdc-bad:
	$(call handoff_check_sdc,$(HANDOFF_BAD)/$(HANDOFF_BAD_SDC),$(HANDOFF_BAD)/check.sdc.log,$(HANDOFF_DIR)/a0/l2_bank/l2_bank.v,l2_bank,$(call handoff_check_libs,a0,l2_bank))

# The other hand-off checks, seen to fail on copies of A0's bank views: a
# DEF that is not the one sign-off read, an abstract without one pin, a
# GDS with a second top cell, and a manifest with one checksum changed.
.PHONY: handoff-checks-fails handoff-signed-bad handoff-views-bad handoff-gds-bad handoff-manifest-bad
HANDOFF_A0_BANK := $(HANDOFF_DIR)/a0/l2_bank

handoff-checks-fails: $(HANDOFF_A0_BANK)/manifest.txt
	mkdir -p $(HANDOFF_BAD)/views
	{ cat $(a0_l2_bank_DEF); echo "# one more line"; } > $(HANDOFF_BAD)/l2_bank.def
	! $(MAKE) --no-print-directory handoff-signed-bad > $(HANDOFF_BAD)/signed.log 2>&1
	grep "l2_bank.def (.*) is not the file that .* records" $(HANDOFF_BAD)/signed.log
	awk '/^  PIN wake_req$$/ {skip = 1} !skip {print} skip && /^  END wake_req$$/ {skip = 0}' $(HANDOFF_A0_BANK)/l2_bank.lef > $(HANDOFF_BAD)/l2_bank.lef
	test $$(grep -c "PIN wake_req" $(HANDOFF_BAD)/l2_bank.lef) -eq 0
	! $(MAKE) --no-print-directory handoff-views-bad > $(HANDOFF_BAD)/views.log 2>&1
	grep "FAIL l2_bank_ss/l2_bank and the abstract differ: 1 pins only in the model (wake_req)" $(HANDOFF_BAD)/views.log
	$(HANDOFF_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); layout.create_cell("stray"); \
	  layout.write(sys.argv[2])' $(HANDOFF_A0_BANK)/l2_bank.gds $(HANDOFF_BAD)/l2_bank.gds
	! $(MAKE) --no-print-directory handoff-gds-bad > $(HANDOFF_BAD)/gds.log 2>&1
	grep "check: GDS top cells .*stray" $(HANDOFF_BAD)/gds.log
	cp $(HANDOFF_A0_BANK)/l2_bank.lef $(HANDOFF_A0_BANK)/l2_bank_ss.lib $(HANDOFF_BAD)/views/
	sed '/^l2_bank.lef /s/ [0-9a-f]*$$/ 0000000000000000000000000000000000000000000000000000000000000000/' $(HANDOFF_A0_BANK)/manifest.txt \
	  | grep -v "^l2_bank[^ ]*\.\(gds\|v\|spef\|sdc\) \|_tt.lib\|_ff.lib" > $(HANDOFF_BAD)/views/manifest.txt
	test $$(wc -l < $(HANDOFF_BAD)/views/manifest.txt) -eq 3
	! $(MAKE) --no-print-directory handoff-manifest-bad > $(HANDOFF_BAD)/manifest.log 2>&1
	grep "l2_bank.lef does not match the manifest" $(HANDOFF_BAD)/manifest.log
	@echo "handoff-checks-fails: the hand-off checks failed on a foreign DEF, a missing pin, a stray top cell and a wrong checksum, as they must"

handoff-signed-bad:
	$(call handoff_signed,$(HANDOFF_BAD)/l2_bank.def $(a0_l2_bank_GDS),$(a0_l2_bank_SIGNOFF)/report.json,$(HANDOFF_BAD)/signed.txt)

handoff-views-bad:
	$(call handoff_check_views,$(HANDOFF_BAD)/l2_bank.lef,$(HANDOFF_A0_BANK)/l2_bank_ss.lib,l2_bank,$(HANDOFF_BAD)/views.check.log)

handoff-gds-bad:
	$(call handoff_check_gds,$(HANDOFF_BAD)/l2_bank.gds,l2_bank)

handoff-manifest-bad:
	$(call handoff_check_manifest,$(HANDOFF_BAD)/views)
