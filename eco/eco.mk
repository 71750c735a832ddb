# ECO of both levels under the new kit release, from the frozen routed databases; the lane comes first
# and the top takes the ECO lane's views

KIT_UPDATE := build/kit_update
ECO_OUT := build/eco
ECO_LANE := $(ECO_OUT)/arf_lane
ECO_TOP := $(ECO_OUT)/arf_top
ECO_BEFORE := $(ECO_OUT)/before
KIT_RELEASE := $(KIT_UPDATE)/release.txt

STAMP_INPUTS_kit_update = eco/kit_update.py
STAMP_INPUTS_eco_timing = eco/timing.tcl eco/libraries.tcl flow/config.tcl flow/slacks.tcl flow/parasitics.tcl \
	$(LANE_SDC_ALL) $(TOP_SDC_ALL)
STAMP_INPUTS_eco_views = eco/views.tcl eco/libraries.tcl flow/config.tcl $(LANE_SDC_ALL) $(TOP_SDC_ALL)
STAMP_INPUTS_eco_stage = eco/eco.tcl eco/libraries.tcl flow/config.tcl flow/slacks.tcl flow/remove_unloaded.tcl \
	flow/parasitics.tcl \
	$(LANE_SDC_ALL) $(TOP_SDC_ALL)

ECO_ENV = KIT_UPDATE=$(KIT_UPDATE)

.PHONY: kit-update eco-before eco-before-flat eco-after eco-lane eco-top eco-top-views eco eco-targets signoff-lane-eco signoff-top-eco

kit-update: $(KIT_RELEASE)
eco-before: $(ECO_BEFORE)/arf_lane/summary.txt $(ECO_BEFORE)/arf_top/summary.txt
eco-lane: $(ECO_LANE)/arf_lane.gds $(foreach corner,slow typ fast,$(ECO_LANE)/views/arf_lane_$(corner).lib)
eco-top: $(ECO_TOP)/arf_top.gds
eco: eco-lane eco-top eco-top-views

# The new release, written from the installed kit
$(KIT_RELEASE): $(STAMPS)/kit_update.sha
	$(PYTHON_EXE) eco/kit_update.py --out $(KIT_UPDATE) > $(KIT_UPDATE).log 2>&1 || { cat $(KIT_UPDATE).log; exit 1; }
	tail -3 $(KIT_UPDATE).log

# Before: the frozen levels as they stand under the new release; the top against the frozen lane's
# views written again under it
$(ECO_BEFORE)/arf_lane/summary.txt: $(LANE_OUT)/route.odb $(KIT_RELEASE) $(STAMPS)/eco_timing.sha
	mkdir -p $(@D)
	$(ECO_ENV) FLOW_LEVEL=arf_lane FLOW_BUILD=$(@D) ECO_DATABASE=$< ECO_REPORTS=$(@D) \
		$(PNR_RUN) eco/timing.tcl > $(@D)/timing.log 2>&1
	cat $@

$(ECO_BEFORE)/arf_lane/views/arf_lane_%.lib: $(ECO_BEFORE)/arf_lane/summary.txt $(STAMPS)/eco_views.sha
	$(ECO_ENV) FLOW_LEVEL=arf_lane FLOW_BUILD=$(ECO_BEFORE)/arf_lane FLOW_SDC=$(LANE_SDC) FLOW_CORNER=$* \
		FLOW_VIEW_DIR=$(@D) ECO_DATABASE=$(LANE_OUT)/route.odb ECO_SPEF=$(ECO_BEFORE)/arf_lane/arf_lane_CORNER.spef \
		$(PNR_RUN) eco/views.tcl > $(ECO_BEFORE)/arf_lane/views_$*.log 2>&1

$(ECO_BEFORE)/arf_top/summary.txt: $(TOP_OUT)/route.odb $(foreach corner,slow typ fast,$(ECO_BEFORE)/arf_lane/views/arf_lane_$(corner).lib)
	mkdir -p $(@D)
	$(ECO_ENV) FLOW_LEVEL=arf_top FLOW_BUILD=$(@D) FLOW_LANE_VIEWS=$(ECO_BEFORE)/arf_lane/views ECO_DATABASE=$< \
		ECO_REPORTS=$(@D) $(PNR_RUN) eco/timing.tcl > $(@D)/timing.log 2>&1
	cat $@

# The frozen netlists timed flat under the new release, for the record (a miss here is expected to be
# possible, and is what the ECO repairs)
eco-before-flat: eco-before
	$(MAKE) --no-print-directory flat-timing FLAT_LANE_NETLIST=$(LANE_OUT)/route.v \
		FLAT_LANE_SPEF=$(ECO_BEFORE)/arf_lane/arf_lane_CORNER.spef FLAT_TOP_NETLIST=$(TOP_OUT)/route.v \
		FLAT_TOP_SPEF=$(ECO_BEFORE)/arf_top/arf_top_CORNER.spef FLAT_CELL_LIBS=$(KIT_UPDATE)/lib VERIFY_OUT=$(ECO_BEFORE)

# Lane
# The routing stage writes route.def beside route.odb.
$(ECO_LANE)/eco.odb: $(LANE_OUT)/route.odb $(KIT_RELEASE) $(STAMPS)/eco_stage.sha
	mkdir -p $(@D)
	$(ECO_ENV) FLOW_LEVEL=arf_lane FLOW_BUILD=$(@D) ECO_START=$(LANE_OUT)/route.def $(PNR_RUN) eco/eco.tcl > $(@D)/eco.log 2>&1
	cat $(@D)/reports/eco_summary.txt

$(ECO_LANE)/arf_lane.gds: $(ECO_LANE)/eco.odb $(STAMPS)/gds.sha
	$(PYTHON_EXE) flow/gds.py --def $(ECO_LANE)/eco.def --top arf_lane --tech $(PLATFORM_DIR)/sg13g2.lyt \
		--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
		--gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
		--allow-empty $(EMPTY_CELLS) --out $@ > $(ECO_LANE)/gds.log 2>&1
	tail -1 $(ECO_LANE)/gds.log

$(ECO_LANE)/views/arf_lane_%.lib: $(ECO_LANE)/eco.odb $(STAMPS)/eco_views.sha
	$(ECO_ENV) FLOW_LEVEL=arf_lane FLOW_BUILD=$(ECO_LANE) FLOW_SDC=$(LANE_SDC) FLOW_CORNER=$* FLOW_VIEW_DIR=$(@D) \
		ECO_DATABASE=$< ECO_SPEF=$(ECO_LANE)/eco_CORNER.spef $(PNR_RUN) eco/views.tcl > $(ECO_LANE)/views_$*.log 2>&1

$(ECO_LANE)/views/arf_lane.lef: $(ECO_LANE)/views/arf_lane_slow.lib

# Top
$(ECO_TOP)/eco.odb: $(TOP_OUT)/route.odb $(foreach corner,slow typ fast,$(ECO_LANE)/views/arf_lane_$(corner).lib) \
		$(KIT_RELEASE) $(STAMPS)/eco_stage.sha
	mkdir -p $(@D)
	$(ECO_ENV) FLOW_LEVEL=arf_top FLOW_BUILD=$(@D) FLOW_LANE_VIEWS=$(ECO_LANE)/views ECO_START=$(TOP_OUT)/route.def \
		$(PNR_RUN) eco/eco.tcl > $(@D)/eco.log 2>&1
	cat $(@D)/reports/eco_summary.txt

$(ECO_TOP)/arf_top.gds: $(ECO_TOP)/eco.odb $(ECO_LANE)/arf_lane.gds $(STAMPS)/gds.sha
	$(PYTHON_EXE) flow/gds.py --def $(ECO_TOP)/eco.def --top arf_top --tech $(PLATFORM_DIR)/sg13g2.lyt \
		--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
		$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(ECO_LANE)/views/arf_lane.lef \
		--gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
		$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
		$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
		--block-gds $(ECO_LANE)/arf_lane.gds --allow-empty $(EMPTY_CELLS) --out $@ > $(ECO_TOP)/gds.log 2>&1
	tail -1 $(ECO_TOP)/gds.log

$(ECO_TOP)/views/arf_top_%.lib: $(ECO_TOP)/eco.odb $(STAMPS)/eco_views.sha
	$(ECO_ENV) FLOW_LEVEL=arf_top FLOW_BUILD=$(ECO_TOP) FLOW_LANE_VIEWS=$(ECO_LANE)/views FLOW_SDC=$(TOP_SDC) \
		FLOW_CORNER=$* FLOW_VIEW_DIR=$(@D) ECO_DATABASE=$< ECO_SPEF=$(ECO_TOP)/eco_CORNER.spef \
		$(PNR_RUN) eco/views.tcl > $(ECO_TOP)/views_$*.log 2>&1

# After: the ECO levels timed by the same script as before
ECO_AFTER := $(ECO_OUT)/after
eco-after: $(ECO_AFTER)/arf_lane/summary.txt $(ECO_AFTER)/arf_top/summary.txt

$(ECO_AFTER)/arf_lane/summary.txt: $(ECO_LANE)/eco.odb $(STAMPS)/eco_timing.sha
	mkdir -p $(@D)
	$(ECO_ENV) FLOW_LEVEL=arf_lane FLOW_BUILD=$(@D) ECO_DATABASE=$< ECO_REPORTS=$(@D) \
		$(PNR_RUN) eco/timing.tcl > $(@D)/timing.log 2>&1
	cat $@

$(ECO_AFTER)/arf_top/summary.txt: $(ECO_TOP)/eco.odb $(foreach corner,slow typ fast,$(ECO_LANE)/views/arf_lane_$(corner).lib) \
		$(STAMPS)/eco_timing.sha
	mkdir -p $(@D)
	$(ECO_ENV) FLOW_LEVEL=arf_top FLOW_BUILD=$(@D) FLOW_LANE_VIEWS=$(ECO_LANE)/views ECO_DATABASE=$< \
		ECO_REPORTS=$(@D) $(PNR_RUN) eco/timing.tcl > $(@D)/timing.log 2>&1
	cat $@

# Sign-off of the ECO, one whole run at a time
signoff-lane-eco: eco-lane
	signoff run signoff/arf_lane_eco.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/arf_lane_eco_full

signoff-top-eco: eco-top eco-lane
	signoff run signoff/arf_top_eco.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/arf_top_eco_full

$(ECO_TOP)/views/arf_top.lef: $(ECO_TOP)/views/arf_top_slow.lib

eco-top-views: $(foreach corner,slow typ fast,$(ECO_TOP)/views/arf_top_$(corner).lib)

# Own targets of the ECO
eco-targets: $(ECO_LANE)/eco.odb $(ECO_TOP)/eco.odb
	$(PYTHON_EXE) eco/check_eco.py --frozen-lane $(LANE_OUT)/route.def --eco-lane $(ECO_LANE)/eco.def \
		--frozen-top $(TOP_OUT)/route.def --eco-top $(ECO_TOP)/eco.def --netlists $(ECO_LANE)/eco.v $(ECO_TOP)/eco.v
