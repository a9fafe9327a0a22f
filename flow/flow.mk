# Bank partition: synthesis, floorplan, power grid, placement, report and
# the views that the top is placed with

BANK_DIR := $(BUILD)/l2_bank
BANK_SDC := constraints/l2_bank.func.sdc
BANK_DESIGN := designs/l2_bank.json
BANK_RTL ?= $(if $(wildcard $(BANK_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BANK_DESIGN)),$(BANK_DESIGN))
BANK_MACROS := fakeram_256x128 fakeram7_64x28
BANK_MACRO_LEFS := $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
BANK_MACRO_LIBS := $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
BANK_VIEW_STAGE ?= 3_place

# settings of the layout stages
BANK_LAYOUT_ENV = DESIGN_NAME=l2_bank RESULTS_DIR=$(BANK_DIR) REPORTS_DIR=$(BANK_DIR)/reports \
  SYNTH_NETLIST=$(BANK_DIR)/synth/l2_bank.v SDC_FILE=$(BANK_SDC) \
  MACRO_LEFS='$(BANK_MACRO_LEFS)' MACRO_LIBS='$(BANK_MACRO_LIBS)' \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4 \
  PLACE_DENSITY=0.60 SCAN_DOMAINS='clk {0 8}'
BANK_LOAD := flow/load.tcl $(BANK_SDC)

.PHONY: bank-synth bank-floorplan bank-pdn bank-place bank-views bank-picture bank-equivalence bank-checks bank-checks-fails

bank-synth: $(BANK_DIR)/synth/l2_bank.v

$(BANK_DIR)/synth/l2_bank.v: $(BANK_RTL) $(BANK_SDC) tools/synth.tcl
	$(call synthesize,l2_bank,$(BANK_DIR)/synth,$(BANK_RTL),$(BANK_SDC),$(BANK_MACRO_LIBS))

bank-floorplan: $(BANK_DIR)/1_floorplan.odb

$(BANK_DIR)/1_floorplan.odb: $(BANK_DIR)/synth/l2_bank.v flow/l2_bank/floorplan.tcl $(BANK_LOAD)
	$(call layout,flow/l2_bank/floorplan.tcl,$(BANK_DIR)/logs/1_floorplan.log,$(BANK_LAYOUT_ENV))

bank-pdn: $(BANK_DIR)/2_pdn.odb

$(BANK_DIR)/2_pdn.odb: $(BANK_DIR)/1_floorplan.odb flow/l2_bank/pdn.tcl $(BANK_LOAD)
	$(call layout,flow/l2_bank/pdn.tcl,$(BANK_DIR)/logs/2_pdn.log,$(BANK_LAYOUT_ENV))

bank-place: $(BANK_DIR)/3_place.odb $(BANK_DIR)/reports/3_place.rpt

$(BANK_DIR)/3_place.odb: $(BANK_DIR)/2_pdn.odb flow/place.tcl $(BANK_LOAD)
	$(call layout,flow/place.tcl,$(BANK_DIR)/logs/3_place.log,$(BANK_LAYOUT_ENV))

$(BANK_DIR)/reports/%.rpt: $(BANK_DIR)/%.odb flow/report.tcl $(BANK_LOAD)
	mkdir -p $(BANK_DIR)/reports
	$(call layout,flow/report.tcl,$(BANK_DIR)/logs/$*.report.log,$(BANK_LAYOUT_ENV) REPORT_STAGE=$*)
	cat $(BANK_DIR)/reports/$*.summary

# views
# One corner a session, from the functional constraints without the port
# drivers. The abstract comes with the slow corner's model.
bank-views: $(BANK_DIR)/views/l2_bank.lef $(foreach corner,ss tt ff,$(BANK_DIR)/views/l2_bank_$(corner).lib)

$(BANK_DIR)/views/l2_bank.views.sdc: $(BANK_SDC)
	mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

$(BANK_DIR)/views/l2_bank_%.lib: $(BANK_DIR)/$(BANK_VIEW_STAGE).odb $(BANK_DIR)/views/l2_bank.views.sdc flow/l2_bank/views.tcl $(BANK_LOAD)
	$(call layout,flow/l2_bank/views.tcl,$(BANK_DIR)/logs/views_$*.log,$(BANK_LAYOUT_ENV) \
	  SDC_FILE=$(BANK_DIR)/views/l2_bank.views.sdc VIEW_STAGE=$(BANK_VIEW_STAGE) \
	  LIB_CORNER=$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$*))))

$(BANK_DIR)/views/l2_bank.lef: $(BANK_DIR)/views/l2_bank_ss.lib
	test -f $@

# picture of the placed bank, drawn by OpenROAD
bank-picture: $(BANK_DIR)/reports/3_place.png

$(BANK_DIR)/reports/%.png: $(BANK_DIR)/%.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR='$(PLATFORM_DIR)' VT_TAGS='$(VT_TAGS)' \
	  MACRO_LEFS='$(BANK_MACRO_LEFS)' PICTURE_DEF=$(BANK_DIR)/$*.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 \
	  openroad -no_init -exit flow/picture.tcl > $(BANK_DIR)/logs/$*.picture.log 2>&1

# synthesized netlist against the RTL
bank-equivalence: $(BANK_DIR)/synth/l2_bank.v
	$(call equivalence,$(BANK_DIR),l2_bank,clk,$(BANK_MACRO_LIBS))

# landing checks on the placed bank
bank-checks: $(BANK_DIR)/reports/3_place.checks

$(BANK_DIR)/reports/%.checks: $(BANK_DIR)/%.odb flow/checks.tcl $(BANK_LOAD)
	mkdir -p $(BANK_DIR)/reports
	$(call layout,flow/checks.tcl,$(BANK_DIR)/logs/$*.checks.log,$(BANK_LAYOUT_ENV) CHECK_STAGE=$*)
	$(call clean_constraints,$(BANK_DIR)/logs/$*.checks.log)
	grep "^CHECK" $(BANK_DIR)/logs/$*.checks.log > $@

# The landing checks, seen to fail: the constraints lose their output
# delays and gain a port name that matches nothing.
bank-checks-fails: $(BANK_DIR)/3_place.odb
	mkdir -p $(BANK_DIR)/bad
	sed -e '/^set_output_delay/d' $(BANK_SDC) > $(BANK_DIR)/bad/l2_bank.func.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(BANK_DIR)/bad/l2_bank.func.sdc
	! $(MAKE) --no-print-directory bank-checks-bad
	grep -q "CHECK FAIL constraints" $(BANK_DIR)/bad/checks.log
	! ( $(call clean_constraints,$(BANK_DIR)/bad/checks.log) )
	@echo "bank-checks-fails: the checks failed on bad constraints, as they must"

bank-checks-bad:
	$(call layout,flow/checks.tcl,$(BANK_DIR)/bad/checks.log,$(BANK_LAYOUT_ENV) CHECK_STAGE=3_place SDC_FILE=$(BANK_DIR)/bad/l2_bank.func.sdc)

# netlist of the placed bank, scan chains included
BANK_NETLIST_STAGES := 3_place

$(foreach stage,$(BANK_NETLIST_STAGES),$(BANK_DIR)/$(stage).v): $(BANK_DIR)/%.v: $(BANK_DIR)/%.odb flow/netlist.tcl $(BANK_LOAD)
	$(call layout,flow/netlist.tcl,$(BANK_DIR)/logs/$*.netlist.log,$(BANK_LAYOUT_ENV) NETLIST_STAGE=$*)

# placed netlist against the RTL, scan held off
bank-placed-equivalence: $(BANK_DIR)/3_place.v
	$(call scan_equivalence,$(BANK_DIR),placed,$<,l2_bank,$(BANK_RTL),clk,$(BANK_MACRO_LIBS),scan_en,scan_out)

# The placed check, seen to fail: in a copy of the netlist the register
# behind out_data[0] takes its scan input in place of its data input. (A
# copy with two inputs of one AO21 swapped left the check undecided after
# 600 s: that gate's difference lay behind the tag macros' write enables.)
bank-placed-equivalence-fails: $(BANK_DIR)/3_place.v
	mkdir -p $(BANK_DIR)/placed_bad
	awk '/u_out_arb\.out_data\[0\]\$$/ {inst = 1} inst && sub(/\.D\(/, ".SI(") {print; next} inst && sub(/\.SI\(/, ".D(") {inst = 0} {print}' \
	  $< > $(BANK_DIR)/placed_bad/3_place.v
	diff $< $(BANK_DIR)/placed_bad/3_place.v || true
	! cmp -s $< $(BANK_DIR)/placed_bad/3_place.v
	! $(MAKE) --no-print-directory bank-placed-equivalence-bad
	$(call equivalence_refuted,$(BANK_DIR)/placed_bad/equivalence.log)
	@echo "bank-placed-equivalence-fails: the check failed on a netlist with one register on its scan input, as it must"

bank-placed-equivalence-bad:
	$(call scan_equivalence,$(BANK_DIR),placed_bad,$(BANK_DIR)/placed_bad/3_place.v,l2_bank,$(BANK_RTL),clk,$(BANK_MACRO_LIBS),scan_en,scan_out)

.PHONY: bank-placed-equivalence bank-placed-equivalence-fails bank-placed-equivalence-bad

# spare cells, clock tree, routing and fill, and the files that sign-off
# reads: the final DEF and its GDS

# repair margins: setup and hold in ps, at the slow and fast corners
# together, slew and load in percent of each limit
BANK_REPAIR_ENV = LIB_CORNERS='SS FF' SETUP_MARGIN=10 HOLD_MARGIN=10 SLEW_MARGIN=30
BANK_CTS_ENV = CTS_BUFFERS='BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L' \
  CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L CTS_ARGS='$(LAYOUT_CTS_ARGS) -sink_clustering_size 48' SPARE_LEAF_LOADS=56 SPARE_LEAF_REACH=20 SPARE_LEAF_SPARES=2 SPARE_CLOCK_REPEATER=BUFx6f_ASAP7_75t_L SPARE_REPEATER_SHARE=0.4
BANK_FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
BANK_CELL_LEFS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
BANK_CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BANK_FINAL := $(BANK_DIR)/final

.PHONY: bank-spares bank-spares-check bank-spares-fails bank-spares-bad bank-spares-leaf-fails bank-cts bank-route bank-gds bank-route-picture

bank-spares: $(BANK_DIR)/3_spares.odb

$(BANK_DIR)/3_spares.odb: $(BANK_DIR)/3_place.odb flow/spares.tcl $(BANK_LOAD)
	$(call layout,flow/spares.tcl,$(BANK_DIR)/logs/3_spares.log,$(BANK_LAYOUT_ENV) SPARE_PITCH=20)

bank-cts: $(BANK_DIR)/4_cts.odb

$(BANK_DIR)/4_cts.odb: $(BANK_DIR)/3_spares.odb flow/cts.tcl $(BANK_LOAD)
	$(call layout,flow/cts.tcl,$(BANK_DIR)/logs/4_cts.log,$(BANK_LAYOUT_ENV) $(BANK_REPAIR_ENV) $(BANK_CTS_ENV))

# 5_route.odb is written on the way to 6_final.odb.
bank-route: $(BANK_DIR)/6_final.odb

$(BANK_DIR)/6_final.odb: $(BANK_DIR)/4_cts.odb flow/route.tcl $(BANK_LOAD)
	$(call layout,flow/route.tcl,$(BANK_DIR)/logs/5_route.log,$(BANK_LAYOUT_ENV) $(BANK_REPAIR_ENV) FILL_CELLS='$(BANK_FILL_CELLS)')

# GDS
# KLayout streams the final DEF with the cells' own layouts, kept as
# instances, through the layer map of the platform's technology file. Its
# LEF paths count from the DEF's folder, so the technology file is written
# there. The SRAMs have no layout and stay empty cells.
bank-gds: $(BANK_FINAL)/l2_bank.gds

$(BANK_FINAL)/l2_bank.def: $(BANK_DIR)/6_final.odb
	mkdir -p $(dir $@)
	cp $(BANK_DIR)/6_final.def $@

$(BANK_FINAL)/klayout.lyt: $(BANK_FINAL)/l2_bank.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(BANK_CELL_LEFS) $(BANK_MACRO_LEFS) \
	  --reference-dir $(BANK_FINAL)

$(BANK_FINAL)/l2_bank.gds: $(BANK_FINAL)/l2_bank.def $(BANK_FINAL)/klayout.lyt
	env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=l2_bank -rd in_def=$< \
	  -rd in_files='$(BANK_CELL_GDS)' -rd seal_file= -rd out_file=$@ -rd tech_file=$(BANK_FINAL)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(BANK_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(BANK_DIR)/logs/6_gds.log; exit 1; }
	grep -h "LEF Cell\|orphan\|matching GDS" $(BANK_DIR)/logs/6_gds.log | sort | uniq -c

# spare cells against their targets
# 2% of the cell area, every placed cell within 20 um of a group, and
# chains of at most 1,000 flops. BANK_SPARES_DEF names the layout that is
# measured, the final one by default.
BANK_SPARES_DEF ?= $(BANK_FINAL)/l2_bank.def
BANK_SPARES_LEFS = $(BANK_CELL_LEFS) $(BANK_MACRO_LEFS)

bank-spares-check: $(BANK_SPARES_DEF)
	python3 scripts/check_spares.py --def $< --lef $(BANK_SPARES_LEFS)

# The spare check, seen to fail: a copy of the spare stage's DEF loses
# every group from number 20 on, which leaves the macro channels bare.
bank-spares-fails: $(BANK_DIR)/3_spares.odb
	mkdir -p $(BANK_DIR)/spares_bad
	awk '/^ *- spare_([2-9][0-9])_/ {next} {print}' $(BANK_DIR)/3_spares.def > $(BANK_DIR)/spares_bad/3_spares.def
	! cmp -s $(BANK_DIR)/3_spares.def $(BANK_DIR)/spares_bad/3_spares.def
	! $(MAKE) --no-print-directory bank-spares-bad > $(BANK_DIR)/spares_bad/check.log 2>&1
	cat $(BANK_DIR)/spares_bad/check.log
	grep -q "FAIL .* from the nearest group" $(BANK_DIR)/spares_bad/check.log
	grep -q "FAIL spare share" $(BANK_DIR)/spares_bad/check.log
	@echo "bank-spares-fails: the check failed on a layout without most of its groups, as it must"

bank-spares-bad:
	python3 scripts/check_spares.py --def $(BANK_DIR)/spares_bad/3_spares.def --lef $(BANK_SPARES_LEFS)

# The clock-leaf rule, seen to fail: in a copy of the final DEF the spare
# clock repeaters lose their inputs, so that their spares hang on no
# register leaf.
bank-spares-leaf-fails: $(BANK_FINAL)/l2_bank.def
	mkdir -p $(BANK_DIR)/spares_bad
	sed 's/( clkrep_spare_[0-9]*_0 A )//' $< > $(BANK_DIR)/spares_bad/l2_bank.def
	! cmp -s $< $(BANK_DIR)/spares_bad/l2_bank.def
	! python3 scripts/check_spares.py --def $(BANK_DIR)/spares_bad/l2_bank.def --lef $(BANK_SPARES_LEFS) > $(BANK_DIR)/spares_bad/leaf.log 2>&1
	grep "is not on a clock leaf of the registers" $(BANK_DIR)/spares_bad/leaf.log | head -3
	@echo "bank-spares-leaf-fails: the check failed on spares cut off from their leaves, as it must"

# picture of the routed bank for the documents, at 0.4 um a pixel to stay
# small
bank-route-picture: doc/images/l2_bank_route.png

doc/images/l2_bank_route.png: $(BANK_DIR)/6_final.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR='$(PLATFORM_DIR)' VT_TAGS='$(VT_TAGS)' \
	  MACRO_LEFS='$(BANK_MACRO_LEFS)' PICTURE_DEF=$(BANK_DIR)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 \
	  openroad -no_init -exit flow/picture.tcl > $(BANK_DIR)/logs/6_final.picture.log 2>&1
