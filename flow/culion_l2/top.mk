# Top level: floorplan, power grid, placement and global route of culion_l2
# with the bank's abstract and slow timing view

TOP_DIR := $(BUILD)/culion_l2
TOP_SDC := constraints/culion_l2.func.sdc
TOP_NETLIST := $(TOP_DIR)/synth/culion_l2.v
TOP_BANK_LEF := $(BUILD)/l2_bank/views/l2_bank.lef
TOP_BANK_LIB := $(BUILD)/l2_bank/views/l2_bank_ss.lib

# settings of the layout stages
# Signals route on M2 to M7 and the supply mesh takes M8 and M9. Chains 64
# to 80 run through the top's clk flops and chain 81 through its pclk
# flops; chains 0 to 63 pass through the banks.
TOP_LAYOUT_ENV = DESIGN_NAME=culion_l2 RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports \
  SYNTH_NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
  MACRO_LEFS='$(TOP_BANK_LEF)' MACRO_LIBS='$(TOP_BANK_LIB)' \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
  PLACE_DENSITY=0.50 SCAN_DOMAINS='clk {64 17} pclk {81 1}'
TOP_LOAD := flow/load.tcl $(TOP_SDC)
TOP_VIEWS := $(TOP_BANK_LEF) $(TOP_BANK_LIB)

.PHONY: top-floorplan top-pdn top-place top-groute top-picture check-floorplan check-floorplan-fails \
  top-spares top-cts top-route top-eco top-gds top-route-picture check-top-spares \
  check-north-links check-north-links-fails check-power-sources check-power-sources-fails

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

# Spares, clock tree and routing
# The tree and the repairs after it load the slow and the fast corner, each
# with its own bank view. Buffering against crosstalk, which no limit asks
# for, stays off from the tree on.
TOP_BANK_FF_LIB := $(BUILD)/l2_bank/views/l2_bank_ff.lib
TOP_SPARE_LEAF_REACH := 60
TOP_BACKEND_ENV = $(TOP_LAYOUT_ENV) LIB_CORNERS='SS FF' FAST_MACRO_LIBS='$(TOP_BANK_FF_LIB)' \
  CTS_BUFFERS='BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L' \
  CTS_ROOT_BUFFER=BUFx24_ASAP7_75t_L CTS_ARGS='$(LAYOUT_CTS_ARGS)' \
  CLOCK_DELAY_BUFFER=BUFx4_ASAP7_75t_L CLOCK_REPEATER=BUFx12f_ASAP7_75t_L CLOCK_REPEAT_PITCH=60 CLOCK_ROOT_STAGES=9 CLOCK_TOLERANCE=10 CLOCK_TAP_MARGIN=20 CLOCK_WIRE_DELAY=0.65 SPARE_LEAF_REACH=$(TOP_SPARE_LEAF_REACH) \
  SETUP_MARGIN=10 HOLD_MARGIN=10 SLEW_MARGIN=50 B0_QUEUE_MARGIN=250 B0_WAKE_MARGIN=90 M7_ADJUSTMENT=0.3 ROUTE_PASSES=20 HOLD_DELAY_CELL=HB1xp67_ASAP7_75t_R PORT_BUFFER=BUFx4_ASAP7_75t_R NORTH_LINK_SPACING=2 \
  DECAP_CELLS='$(foreach vt,$(VT_TAGS),$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(vt)))' \
  FILL_CELLS='$(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))'
TOP_BACKEND_HOOKS := tools/hooks/noise_cures_off.tcl

top-spares: $(TOP_DIR)/3_spares.odb

$(TOP_DIR)/3_spares.odb: $(TOP_DIR)/3_place.odb flow/culion_l2/spares.tcl $(TOP_LOAD)
	$(call layout,flow/culion_l2/spares.tcl,$(TOP_DIR)/logs/3_spares.log,$(TOP_LAYOUT_ENV) SPARE_PITCH=20 SPARE_LEAF_REACH=$(TOP_SPARE_LEAF_REACH))

top-cts: $(TOP_DIR)/4_cts.odb

$(TOP_DIR)/4_cts.odb $(TOP_DIR)/5_route.odb: private FLOW_HOOKS += $(TOP_BACKEND_HOOKS)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_spares.odb $(TOP_BANK_FF_LIB) flow/culion_l2/cts.tcl $(TOP_LOAD)
	$(call layout,flow/culion_l2/cts.tcl,$(TOP_DIR)/logs/4_cts.log,$(TOP_BACKEND_ENV))

top-route: $(TOP_DIR)/final/culion_l2.def

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/4_cts.odb flow/culion_l2/route.tcl flow/culion_l2/channels.tcl $(TOP_LOAD)
	$(call layout,flow/culion_l2/route.tcl,$(TOP_DIR)/logs/5_route.log,$(TOP_BACKEND_ENV))

# timing ECO on the routed database
top-eco: $(TOP_DIR)/6_eco.odb

$(TOP_DIR)/6_eco.odb: private FLOW_HOOKS += $(TOP_BACKEND_HOOKS)

$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/5_route.odb flow/culion_l2/eco.tcl flow/culion_l2/scan_order.tcl flow/culion_l2/b0_margin.tcl $(TOP_LOAD)
	$(call layout,flow/culion_l2/eco.tcl,$(TOP_DIR)/logs/6_eco.log,$(TOP_BACKEND_ENV))

$(TOP_DIR)/final/culion_l2.def: $(TOP_DIR)/6_eco.odb
	test -f $@

# spare share, distance, ties, clock leaves and chain lengths, on the final
# layout unless TOP_SPARES_DEF names another
TOP_CELL_LEFS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_SPARES_DEF ?= $(TOP_DIR)/final/culion_l2.def

check-top-spares: $(TOP_SPARES_DEF)
	python3 scripts/check_spares.py --def $< --lef $(TOP_CELL_LEFS) $(TOP_BANK_LEF)

# The sign-off configurations carry the feed points that the grid stage
# wrote; a copy from an older grid stopped run 142's IR check.
CHECK_SOURCES = python3 scripts/check_sources.py --generated $(TOP_DIR)/power_sources.toml

check-power-sources: $(TOP_DIR)/2_pdn.odb
	$(CHECK_SOURCES) signoff/culion_l2.toml $(wildcard signoff/culion_l2_b0.toml)

# The same check on a configuration with one VDD point moved must fail.
check-power-sources-fails: $(TOP_DIR)/2_pdn.odb
	mkdir -p $(TOP_DIR)/check
	sed 's/sources.VDD = \[\["M9", \([0-9]*\)\./sources.VDD = [["M9", 1\1./' signoff/culion_l2.toml > $(TOP_DIR)/check/sources_moved.toml
	! cmp -s signoff/culion_l2.toml $(TOP_DIR)/check/sources_moved.toml
	! $(CHECK_SOURCES) $(TOP_DIR)/check/sources_moved.toml > $(TOP_DIR)/check/sources_moved.log
	grep "FAIL sources .* VDD: 1 generated points missing" $(TOP_DIR)/check/sources_moved.log

# drivers of the north row's inputs against their bank columns, and the north
# row's wires in the channels, on the final layout unless TOP_NORTH_DEF names another
TOP_NORTH_DEF ?= $(TOP_DIR)/final/culion_l2.def
CHECK_NORTH_LINKS = python3 scripts/check_north_links.py --lef $(TOP_CELL_LEFS) $(TOP_BANK_LEF)

check-north-links: $(TOP_NORTH_DEF)
	$(CHECK_NORTH_LINKS) --def $<

# The same check must fail with one north-row driver moved to the west band,
# and with the first M7 climb of over 150 um moved onto M5 in the channel
# beside u_bank2.
check-north-links-fails: $(TOP_NORTH_DEF)
	mkdir -p $(TOP_DIR)/check
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"(- north_driver\S* \S+ (?:\+ SOURCE \S+ )?\+ PLACED \( )(\d+)( \d+ \))", lambda m: m.group(1) + "5000" + m.group(3) if int(m.group(2)) > 400000 else m.group(0), text, count=0); \
	  open(sys.argv[2], "w").write(moved)' $< $(TOP_DIR)/check/north_moved.def
	! cmp -s $< $(TOP_DIR)/check/north_moved.def
	! $(CHECK_NORTH_LINKS) --def $(TOP_DIR)/check/north_moved.def > $(TOP_DIR)/check/north_moved.log
	grep "driver outside the column" $(TOP_DIR)/check/north_moved.log
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  m = next(m for m in re.finditer(r"NEW M7 \( (\d+) (\d+) \) \( \* (\d+) \)", text) if int(m.group(3)) - int(m.group(2)) > 150000); \
	  moved = text[:m.start()] + f"NEW M5 ( 331000 {m.group(2)} ) ( * {m.group(3)} )" + text[m.end():]; \
	  open(sys.argv[2], "w").write(moved)' $< $(TOP_DIR)/check/north_channel.def
	! cmp -s $< $(TOP_DIR)/check/north_channel.def
	! $(CHECK_NORTH_LINKS) --def $(TOP_DIR)/check/north_channel.def > $(TOP_DIR)/check/north_channel.log
	grep "below M7 in the channels, over" $(TOP_DIR)/check/north_channel.log

# GDS
# KLayout streams the final DEF through the layer map of the platform's
# technology file, with the kit's cells and the bank's GDS, and keeps every
# cell as an instance. The SRAMs inside the bank have no layout. The reader
# takes a relative LEF path from the DEF's folder, so all are absolute.
TOP_CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_BANK_GDS := $(BUILD)/l2_bank/final/l2_bank.gds

top-gds: $(TOP_DIR)/final/culion_l2.gds

$(TOP_DIR)/final/culion_l2.gds: $(TOP_DIR)/final/culion_l2.def $(TOP_BANK_GDS) flow/culion_l2/stream.py
	klayout -zz -r flow/culion_l2/stream.py -rd def_file=$< -rd gds_file=$@ -rd design=culion_l2 \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files='$(abspath $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(TOP_BANK_LEF))' \
	  -rd cell_gds='$(abspath $(TOP_CELL_GDS))' -rd block_gds='$(abspath $(TOP_BANK_GDS))' -rd allow_empty='fakeram.*' \
	  > $(TOP_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_gds.log; exit 1; }
	tail -1 $(TOP_DIR)/logs/6_gds.log

# routed picture for the documents, drawn by OpenROAD
top-route-picture: doc/images/culion_l2_route.png

doc/images/culion_l2_route.png: $(TOP_DIR)/final/culion_l2.def flow/culion_l2/route_picture.tcl
	mkdir -p $(dir $@)
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR='$(PLATFORM_DIR)' VT_TAGS='$(VT_TAGS)' \
	  MACRO_LEFS='$(TOP_BANK_LEF)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=1.0 \
	  openroad -no_init -exit flow/culion_l2/route_picture.tcl > $(TOP_DIR)/logs/6_final.picture.log 2>&1
