# Revision 1.3: release 1.2's RTL, model and bench with the patches of eco/revision_1.3 applied to a
# copy, the copy's synthesis, and the metal-only fix of release 1.2's routed top that carries it. The
# lane is release 1.2's.

ifeq ($(TOP_OUT),)
$(error flow/revision.mk must be included after flow/flow.mk, whose folders it reads)
endif

REVISION := 1.3
REVISION_DIR := eco/revision_$(REVISION)
REVISION_OUT := build/revision_$(REVISION)
REVISION_SRC := $(REVISION_OUT)/src
REVISION_PATCHES := $(sort $(wildcard $(REVISION_DIR)/*.patch))
REVISION_TOP_PATCH := $(REVISION_DIR)/top_patch.txt
REVISION_DESIGN := $(REVISION_SRC)/designs/arf_top.json
REVISION_FLOW := $(REVISION_OUT)/flow
REVISION_TOP := $(REVISION_FLOW)/arf_top
REVISION_SYNTH := $(REVISION_FLOW)/synth_top/arf_top.v
REVISION_BASE_SUMS := $(REVISION_DIR)/base.sha256
REVISION_TOP_ENV = FLOW_LEVEL=arf_top FLOW_BUILD=$(REVISION_TOP) FLOW_SDC=$(TOP_SDC) FLOW_LANE_VIEWS=$(LANE_VIEWS)

STAMP_INPUTS_revision_source = $(REVISION_PATCHES) scripts/revision_source.py $(sort $(wildcard rtl/*.sv tb/*.sv \
	tb/*/*.sv tb/*/*.v model/*.py designs/*.json tests/cases/*/*.txt))
STAMP_INPUTS_revision_synth = $(TOP_SDC_ALL) tools/synth.tcl $(KIT_RELEASE)
STAMP_INPUTS_revision_top = $(TOP_SDC_ALL) flow/metal_fix.tcl flow/config.tcl flow/libraries.tcl flow/slacks.tcl \
	flow/parasitics.tcl $(REVISION_TOP_PATCH) $(KIT_RELEASE)

.PHONY: revision-source revision-synth revision-base revision-top revision-masks revision-views \
	signoff-revision drc-extra-revision revision-counters revision-function check-floorplan-revision equivalence-revision

revision-source: $(REVISION_DESIGN)
revision-synth: $(REVISION_SYNTH)
revision-top: $(REVISION_TOP)/arf_top.gds
revision-masks: $(REVISION_TOP)/masks.txt
revision-views: $(foreach corner,slow typ fast,$(REVISION_TOP)/views/arf_top_$(corner).lib) $(REVISION_TOP)/views/arf_top.lef

$(REVISION_DESIGN): $(STAMPS)/revision_source.sha
	mkdir -p $(REVISION_OUT)
	$(PYTHON_EXE) scripts/revision_source.py --out $(REVISION_SRC) $(REVISION_PATCHES) > $(REVISION_OUT)/source.log 2>&1 \
		|| { cat $(REVISION_OUT)/source.log; exit 1; }
	tail -1 $(REVISION_OUT)/source.log

$(REVISION_SYNTH): $(REVISION_DESIGN) $(STAMPS)/revision_synth.sha
	mkdir -p $(@D)
	$(SYNTH_RUN) arf_top $(REVISION_SRC)/rtl $(TOP_SDC) $(@D) > $(@D)/synth.log 2>&1
	grep -E '^(cells|registers|area) ' $(@D)/synth.log | sed 's/^/arf_top $(REVISION) /' > $(@D)/cell_counts.txt
	cat $(@D)/cell_counts.txt

# The fix starts from release 1.2's routed lane and top, as the committed checksums of their DEF and GDS
# show. They were taken from a build of release 1.2's commit with the GDS written without time stamps.
revision-base: $(TOP_OUT)/arf_top.gds
	cd $(FLOW_OUT) && sha256sum --check $(abspath $(REVISION_BASE_SUMS))

$(REVISION_TOP)/route.odb: $(TOP_OUT)/route.odb $(foreach corner,slow fast,$(LANE_VIEWS)/arf_lane_$(corner).lib) \
		$(STAMPS)/revision_top.sha | revision-base
	mkdir -p $(@D)
	$(TOP_ENV) FLOW_PATCH=$(REVISION_TOP_PATCH) FLOW_FIX_DIR=$(@D) $(PNR_RUN) flow/metal_fix.tcl > $(@D)/metal_fix.log 2>&1 \
		|| { tail -5 $(@D)/metal_fix.log; exit 1; }
	cat $(@D)/reports/metal_fix_summary.txt

# The stage writes route.def, route.v and the corners' SPEF beside route.odb.
$(REVISION_TOP)/arf_top.gds: $(REVISION_TOP)/route.odb $(LANE_OUT)/arf_lane.gds $(STAMPS)/gds.sha
	$(PYTHON_EXE) flow/gds.py --def $(REVISION_TOP)/route.def --top arf_top --tech $(PLATFORM_DIR)/sg13g2.lyt \
		--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
		$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(LANE_VIEWS)/arf_lane.lef \
		--gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
		$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
		$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
		--block-gds $(LANE_OUT)/arf_lane.gds --allow-empty $(EMPTY_CELLS) --out $@ > $(REVISION_TOP)/gds.log 2>&1
	tail -1 $(REVISION_TOP)/gds.log

$(REVISION_TOP)/masks.txt: $(TOP_OUT)/arf_top.gds $(REVISION_TOP)/arf_top.gds scripts/mask_diff.py
	$(PYTHON_EXE) scripts/mask_diff.py --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
		--top arf_top $(TOP_OUT)/arf_top.gds $(REVISION_TOP)/arf_top.gds > $@ || { cat $@; exit 1; }
	cat $@

# Views of the fixed top, one session a corner
$(REVISION_TOP)/views/arf_top_%.lib: $(REVISION_TOP)/route.odb \
		$(foreach corner,slow typ fast,$(LANE_VIEWS)/arf_lane_$(corner).lib) $(STAMPS)/views_top.sha
	FLOW_LEVEL=arf_top FLOW_BUILD=$(REVISION_TOP) FLOW_SDC=$(TOP_SDC) FLOW_LANE_VIEWS=$(LANE_VIEWS) FLOW_CORNER=$* \
		FLOW_VIEW_STAGE=route FLOW_VIEW_DIR=$(@D) $(PNR_RUN) flow/abstract.tcl > $(REVISION_TOP)/views_$*.log 2>&1

$(REVISION_TOP)/views/arf_top.lef: $(REVISION_TOP)/views/arf_top_slow.lib

# Sign-off of the fixed top against the base's routed top; the lane's own run is the base's.
signoff-revision: $(REVISION_TOP)/arf_top.gds $(REVISION_SYNTH) $(REVISION_DESIGN) views-lane
	signoff run signoff/arf_top_metal_fix.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/arf_top_metal_fix

drc-extra-revision:
	signoff run signoff/arf_top_metal_fix_drc.toml --only drc -j $(NUM_CORES) --out $(SIGNOFF_OUT)/arf_top_metal_fix_drc

# The counters' own bench in the copy: BLOCKS wraps, DROPPED holds at 0xFFFF, a core reset clears both.
# The top's bench can't reach a wrap of BLOCKS (65,536 range blocks).
revision-counters: $(REVISION_DESIGN)
	$(MAKE) --no-print-directory -f $(REVISION_SRC)/tb/bench.mk bench-counters BENCH_OUT=$(abspath $(REVISION_OUT))/bench

# The patched bench on the patched RTL, with the lock compared, as CI runs the base's
revision-function: $(REVISION_DESIGN) $(KIT_RELEASE)
	signoff run signoff/arf_top_metal_fix.toml --only lock,design,bench --out $(CI_OUT)/function_revision

# Floorplan, scan and spare targets of the fixed top, with the spares that the patch wires left out of
# the unused islands' rules
check-floorplan-revision: $(REVISION_TOP)/route.odb
	$(REVISION_TOP_ENV) CHECK_DEF=$(REVISION_TOP)/route.def CHECK_SPARES_USED=$(REVISION_TOP_PATCH) \
		openroad -exit -no_splash scripts/check_floorplan.tcl

# The fixed top against the patched RTL
equivalence-revision: $(REVISION_TOP)/route.odb $(REVISION_DESIGN)
	$(EQUIVALENCE_RUN) arf_top $(REVISION_TOP)/route.v $(REVISION_DESIGN) arf_top_$(REVISION)
