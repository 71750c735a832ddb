# Synthesis, floorplan and placement of the lane, then of the top with the lane's views

ifndef TOOLS_MK_INCLUDED
include tools/tools.mk
endif

FLOW_RTL ?= rtl
FLOW_OUT ?= build/flow
NUM_CORES ?= 6
export NUM_CORES

RTL_SOURCES := $(wildcard $(FLOW_RTL)/*.sv)
LANE_SDC := constraints/arf_lane.func.sdc
TOP_SDC := constraints/arf_top.func.sdc
LANE_SDC_ALL := constraints/arf_lane.sdc $(LANE_SDC) constraints/arf_lane.shift.sdc
TOP_SDC_ALL := constraints/arf_top.sdc $(TOP_SDC) constraints/arf_top.shift.sdc
FLOOR_SCRIPTS = flow/floorplan.tcl flow/config.tcl flow/libraries.tcl flow/scan_swap.tcl \
	flow/macros_$(1).tcl flow/pins_$(1).tcl flow/pdn_$(1).tcl
PLACE_SCRIPTS := flow/place.tcl flow/config.tcl flow/libraries.tcl flow/scan_stitch.tcl

LANE_OUT := $(FLOW_OUT)/arf_lane
TOP_OUT := $(FLOW_OUT)/arf_top
LANE_ENV = FLOW_LEVEL=arf_lane FLOW_BUILD=$(LANE_OUT) FLOW_SDC=$(LANE_SDC)
TOP_ENV = FLOW_LEVEL=arf_top FLOW_BUILD=$(TOP_OUT) FLOW_SDC=$(TOP_SDC)

.PHONY: synth-lane synth-top floorplan-lane place-lane abstract-lane floorplan-top place-top report-timing \
	check-floorplan images flow-clean

synth-lane: $(FLOW_OUT)/synth_lane/arf_lane.v
synth-top: $(FLOW_OUT)/synth_top/arf_top.v
floorplan-lane: $(LANE_OUT)/floorplan.odb
place-lane: $(LANE_OUT)/place.odb
abstract-lane: $(foreach corner,slow typ fast,$(LANE_OUT)/abstract/arf_lane_$(corner).lib)
floorplan-top: $(TOP_OUT)/floorplan.odb
place-top: $(TOP_OUT)/place.odb

# Synthesis
$(FLOW_OUT)/synth_lane/arf_lane.v: $(RTL_SOURCES) $(LANE_SDC_ALL) tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTH_RUN) arf_lane $(FLOW_RTL) $(LANE_SDC) $(@D) > $(@D)/synth.log 2>&1
	grep -E '^(cells|registers|area) ' $(@D)/synth.log | sed 's/^/arf_lane /' > $(@D)/cell_counts.txt
	cat $(@D)/cell_counts.txt

$(FLOW_OUT)/synth_top/arf_top.v: $(RTL_SOURCES) $(TOP_SDC_ALL) tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTH_RUN) arf_top $(FLOW_RTL) $(TOP_SDC) $(@D) > $(@D)/synth.log 2>&1
	grep -E '^(cells|registers|area) ' $(@D)/synth.log | sed 's/^/arf_top /' > $(@D)/cell_counts.txt
	cat $(@D)/cell_counts.txt

# Lane
$(LANE_OUT)/floorplan.odb: $(FLOW_OUT)/synth_lane/arf_lane.v $(LANE_SDC_ALL) $(call FLOOR_SCRIPTS,arf_lane)
	mkdir -p $(@D)
	$(LANE_ENV) FLOW_NETLIST=$< $(PNR_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1

$(LANE_OUT)/place.odb: $(LANE_OUT)/floorplan.odb $(LANE_SDC_ALL) $(PLACE_SCRIPTS)
	$(LANE_ENV) $(PNR_RUN) flow/place.tcl > $(@D)/place.log 2>&1
	cat $(@D)/reports/place_summary.txt

# One session per corner, so that the fast view keeps its own clock-to-output
$(LANE_OUT)/abstract/arf_lane_%.lib: $(LANE_OUT)/place.odb $(LANE_SDC_ALL) flow/abstract.tcl
	$(LANE_ENV) FLOW_CORNER=$* $(PNR_RUN) flow/abstract.tcl > $(LANE_OUT)/abstract_$*.log 2>&1

$(LANE_OUT)/abstract/arf_lane.lef: $(LANE_OUT)/abstract/arf_lane_slow.lib

# Top
$(TOP_OUT)/floorplan.odb: $(FLOW_OUT)/synth_top/arf_top.v $(LANE_OUT)/abstract/arf_lane.lef \
		$(LANE_OUT)/abstract/arf_lane_slow.lib $(TOP_SDC_ALL) $(call FLOOR_SCRIPTS,arf_top)
	mkdir -p $(@D)
	$(TOP_ENV) FLOW_NETLIST=$< $(PNR_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1

$(TOP_OUT)/place.odb: $(TOP_OUT)/floorplan.odb $(LANE_OUT)/abstract/arf_lane_slow.lib $(TOP_SDC_ALL) $(PLACE_SCRIPTS)
	$(TOP_ENV) $(PNR_RUN) flow/place.tcl > $(@D)/place.log 2>&1
	cat $(@D)/reports/place_summary.txt

# Checks and pictures
check-floorplan: $(LANE_OUT)/place.odb $(TOP_OUT)/place.odb
	FLOW_LEVEL=arf_lane FLOW_BUILD=$(LANE_OUT) CHECK_DEF=$(LANE_OUT)/place.def openroad -exit -no_splash scripts/check_floorplan.tcl
	FLOW_LEVEL=arf_top FLOW_BUILD=$(TOP_OUT) CHECK_DEF=$(TOP_OUT)/place.def openroad -exit -no_splash scripts/check_floorplan.tcl

images: doc/images/arf_lane_placed.png doc/images/arf_top_placed.png

doc/images/arf_lane_placed.png: $(LANE_OUT)/place.odb flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=arf_lane FLOW_BUILD=$(LANE_OUT) FLOW_IMAGE=$@ openroad -exit -no_splash flow/image.tcl > $(LANE_OUT)/image.log 2>&1

doc/images/arf_top_placed.png: $(TOP_OUT)/place.odb flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=arf_top FLOW_BUILD=$(TOP_OUT) FLOW_IMAGE=$@ openroad -exit -no_splash flow/image.tcl > $(TOP_OUT)/image.log 2>&1

flow-clean:
	rm -rf $(FLOW_OUT)/synth_lane $(FLOW_OUT)/synth_top $(LANE_OUT) $(TOP_OUT)

# Placed timing of both levels in both modes at the slow corner, each from a fresh session
report-timing: $(LANE_OUT)/place.odb $(TOP_OUT)/place.odb flow/report_timing.tcl
	for mode in func shift; do \
	  FLOW_LEVEL=arf_lane FLOW_BUILD=$(LANE_OUT) FLOW_SDC=constraints/arf_lane.$$mode.sdc FLOW_CORNER=slow \
	    $(PNR_RUN) flow/report_timing.tcl 2>&1 | grep '^timing '; \
	  FLOW_LEVEL=arf_top FLOW_BUILD=$(TOP_OUT) FLOW_SDC=constraints/arf_top.$$mode.sdc FLOW_CORNER=slow \
	    $(PNR_RUN) flow/report_timing.tcl 2>&1 | grep '^timing '; \
	done
