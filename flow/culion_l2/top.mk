# Top level: floorplan, power grid, placement and global route of culion_l2
# with the bank's abstract and slow timing view

TOP_DIR := $(BUILD)/culion_l2
TOP_SDC := constraints/culion_l2.func.sdc
TOP_NETLIST := $(TOP_DIR)/synth/culion_l2.v
TOP_BANK_LEF := $(BUILD)/l2_bank/views/l2_bank.lef
TOP_BANK_LIB := $(BUILD)/l2_bank/views/l2_bank_ss.lib

# settings of the layout stages
# Signals route on M2 to M7 and the supply mesh takes M8 and M9. Chains 64
# to 75 run through the top's clk flops and chain 76 through its pclk
# flops; chains 0 to 63 pass through the banks.
TOP_LAYOUT_ENV = DESIGN_NAME=culion_l2 RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports \
  SYNTH_NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
  MACRO_LEFS='$(TOP_BANK_LEF)' MACRO_LIBS='$(TOP_BANK_LIB)' \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
  PLACE_DENSITY=0.50 SCAN_DOMAINS='clk {64 12} pclk {76 1}'
TOP_LOAD := flow/load.tcl $(TOP_SDC)
TOP_VIEWS := $(TOP_BANK_LEF) $(TOP_BANK_LIB)

.PHONY: top-floorplan top-pdn top-place top-groute top-picture check-floorplan check-floorplan-fails

top-floorplan: $(TOP_DIR)/1_floorplan.odb

$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_VIEWS) flow/culion_l2/floorplan.tcl $(TOP_LOAD)
	$(call layout,flow/culion_l2/floorplan.tcl,$(TOP_DIR)/logs/1_floorplan.log,$(TOP_LAYOUT_ENV))

top-pdn: $(TOP_DIR)/2_pdn.odb

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/1_floorplan.odb flow/culion_l2/pdn.tcl $(TOP_LOAD)
	$(call layout,flow/culion_l2/pdn.tcl,$(TOP_DIR)/logs/2_pdn.log,$(TOP_LAYOUT_ENV))

top-place: $(TOP_DIR)/3_place.odb $(TOP_DIR)/reports/3_place.rpt

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_pdn.odb flow/culion_l2/place.tcl flow/place.tcl $(TOP_LOAD)
	$(call layout,flow/culion_l2/place.tcl,$(TOP_DIR)/logs/3_place.log,$(TOP_LAYOUT_ENV))

$(TOP_DIR)/reports/%.rpt: $(TOP_DIR)/%.odb flow/report.tcl $(TOP_LOAD)
	mkdir -p $(TOP_DIR)/reports
	$(call layout,flow/report.tcl,$(TOP_DIR)/logs/$*.report.log,$(TOP_LAYOUT_ENV) REPORT_STAGE=$*)
	cat $(TOP_DIR)/reports/$*.summary

# global route and the routing usage at the hub's east edge and over the
# north row's link crossing
top-groute: $(TOP_DIR)/4_groute.odb $(TOP_DIR)/reports/4_route_usage.txt

$(TOP_DIR)/4_groute.odb: $(TOP_DIR)/3_place.odb flow/culion_l2/groute.tcl $(TOP_LOAD)
	$(call layout,flow/culion_l2/groute.tcl,$(TOP_DIR)/logs/4_groute.log,$(TOP_LAYOUT_ENV))

$(TOP_DIR)/reports/4_route_usage.txt: $(TOP_DIR)/4_groute.odb scripts/route_usage.py
	mkdir -p $(TOP_DIR)/reports
	python3 scripts/route_usage.py --def $(TOP_DIR)/4_groute.def --segments $(TOP_DIR)/4_groute.segments \
	  --congestion $(TOP_DIR)/4_congestion.rpt \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --bank-lef $(TOP_BANK_LEF) \
	  --png $(TOP_DIR)/reports/4_route_usage.png > $@
	cat $@

# placement picture for the documents, drawn by OpenROAD
top-picture: doc/images/culion_l2_place.png

doc/images/culion_l2_place.png: $(TOP_DIR)/3_place.odb flow/culion_l2/picture.tcl
	mkdir -p $(dir $@)
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR='$(PLATFORM_DIR)' VT_TAGS='$(VT_TAGS)' \
	  MACRO_LEFS='$(TOP_BANK_LEF)' PICTURE_DEF=$(TOP_DIR)/3_place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.8 \
	  openroad -no_init -exit flow/culion_l2/picture.tcl > $(TOP_DIR)/logs/3_place.picture.log 2>&1

# floorplan and scan targets of both placed levels
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(BANK_MACRO_LEFS) $(TOP_BANK_LEF) \
  --bank-def $(BANK_DIR)/3_place.def --bank-settings $(BANK_LAYOUT_ENV) \
  --top-settings $(TOP_LAYOUT_ENV)

check-floorplan: $(BANK_DIR)/3_place.odb $(TOP_DIR)/3_place.odb
	$(CHECK_FLOORPLAN) --top-def $(TOP_DIR)/3_place.def

# The same check on the placed top with u_bank3 turned R180 must fail on it.
check-floorplan-fails: $(BANK_DIR)/3_place.odb $(TOP_DIR)/3_place.odb
	mkdir -p $(TOP_DIR)/check
	sed '/^ *- u_bank3 l2_bank /s/) N ;/) S ;/' $(TOP_DIR)/3_place.def > $(TOP_DIR)/check/bank_rotated.def
	! $(CHECK_FLOORPLAN) --top-def $(TOP_DIR)/check/bank_rotated.def > $(TOP_DIR)/check/bank_rotated.log
	grep "u_bank3 is placed S" $(TOP_DIR)/check/bank_rotated.log
