# Azimuth reconstruction filter bank: build, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/metal_fix.mk
-include tb/bench.mk

CI_OUT := build/ci
LANE_PLACED_DEF := build/flow/arf_lane/place.def
TOP_SYNTH := build/flow/synth_top/arf_top.v
CHECK_PLACED = FLOW_LEVEL=$(1) FLOW_BUILD=build/flow/$(1) CHECK_DEF=$(2) CHECK_MODE=$(3) openroad -exit -no_splash scripts/check_placed.tcl

.PHONY: help check-tools ci cases cases-check function-lane function-top coverage-lane coverage-top \
	mutants-lane mutants-top gatesim-placed \
	check-placed-lane equivalence-lane early-lane early-top check-floorplan-lane scan-check xcheck flat-timing signoff equivalence-routed \
	antenna-strict handoff banned-cells release-match current-density supply-sources drc-extra-lane drc-extra-top clock-skew \
	multiplier-proof

help:
	@echo "make ci                 checks of every landing"
	@echo "make bench              the testbench's runs in Verilator"
	@echo "make cases              regenerate tests/cases from the reference model"
	@echo "make signoff            every level to GDS, sign-off on each, and the project's own checks"
	@echo "make handoff            hand-off views of both levels (build/handoff)"
	@echo "make place-lane         synthesis, floorplan and placement of the lane (flow/flow.mk has every stage)"
	@echo "make gatesim-placed      the bench on both levels' synthesized and placed netlists"
	@echo "make scan-check         scan shift through all 11 chains of the lane and top netlists"
	@echo "make xcheck             four-state run of the RTL: no control output unknown after reset"
	@echo "make multiplier-proof   solver multiplier's sum stage proved equal to the one that it replaced"
	@echo "make flat-timing        setup and hold of the routed top with its lanes, every mode and corner"

check-tools:
	@for tool in signoff openroad yosys verilator klayout python3 $(firstword $(SYNTH_RUN)) $(firstword $(PNR_RUN)) $(SIMULATE) $(EQUIVALENCE); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Reference model and cases
cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check
	python3 model/reference.py --check

# Function: lock, design and bench at both levels, then mutants
# The configurations name the new kit release's cell views, which the build writes first.
function-lane function-top: function-%: $(KIT_RELEASE)
	signoff run signoff/arf_$*_16gate.toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_OUT)/function_$*

coverage-lane coverage-top: coverage-%: $(KIT_RELEASE)
	signoff run signoff/arf_$*_16gate.toml --only coverage -j $(NUM_CORES) --out $(CI_OUT)/coverage_$*

mutants-lane mutants-top: mutants-%: $(KIT_RELEASE)
	signoff run signoff/arf_$*_16gate.toml --only mutants -j $(NUM_CORES) --out $(CI_OUT)/mutants_$*

# Placed lane: flow gate, floorplan targets, equivalence, early sign-off
check-placed-lane: $(LANE_OUT)/place.odb
	$(call CHECK_PLACED,arf_lane,$(LANE_PLACED_DEF),func)
	$(call CHECK_PLACED,arf_lane,$(LANE_PLACED_DEF),shift)

check-floorplan-lane: $(LANE_OUT)/place.odb
	FLOW_LEVEL=arf_lane FLOW_BUILD=$(LANE_OUT) CHECK_DEF=$(LANE_PLACED_DEF) openroad -exit -no_splash scripts/check_floorplan.tcl

equivalence-lane: $(LANE_OUT)/place.odb
	$(EQUIVALENCE_RUN) arf_lane $(LANE_OUT)/place.v

equivalence-routed:
	$(EQUIVALENCE_RUN) arf_lane $(LANE_OUT)/route.v
	$(EQUIVALENCE_RUN) arf_top $(TOP_OUT)/route.v

early-lane: $(LANE_OUT)/place.odb
	signoff run $(LANE_CONFIG) --early $(LANE_PLACED_DEF) -j $(NUM_CORES) --out $(CI_OUT)/early_lane

# CI places only the lane, so the top takes the placed lane's views
early-top: $(TOP_SYNTH) abstract-lane
	signoff run $(TOP_CONFIG) --early $(TOP_SYNTH) -D lane_views=$(LANE_OUT)/abstract -j $(NUM_CORES) --out $(CI_OUT)/early_top

# The bench on each level's synthesized and placed netlists: sign-off's gatesim with the placed DEF
# standing as the final netlist, the lanes' views from the placed lane's abstract
PLACED_VIEW := build/placed_view

gatesim-placed: $(LANE_OUT)/place.odb $(TOP_OUT)/place.odb abstract-lane
	mkdir -p $(PLACED_VIEW)/arf_lane $(PLACED_VIEW)/arf_top
	ln -sfn ../flow/synth_lane $(PLACED_VIEW)/synth_lane
	ln -sfn ../flow/synth_top $(PLACED_VIEW)/synth_top
	ln -sfn ../../flow/arf_lane/place.def $(PLACED_VIEW)/arf_lane/route.def
	ln -sfn ../../flow/arf_top/place.def $(PLACED_VIEW)/arf_top/route.def
	signoff run $(LANE_CONFIG) --only gatesim -D flow=$(PLACED_VIEW) -j $(NUM_CORES) --out $(SIGNOFF_OUT)/gatesim_placed_lane
	signoff run $(TOP_CONFIG) --only gatesim -D flow=$(PLACED_VIEW) -D lane_views=$(LANE_OUT)/abstract -j $(NUM_CORES) \
	  --out $(SIGNOFF_OUT)/gatesim_placed_top

# Own checks on netlists and RTL
# Each level's newest netlist; the chain lengths come from the placement stage's stitch report.
VERIFY_OUT := build/verify
SCAN_LANE_NETLIST ?= $(firstword $(wildcard $(LANE_OUT)/route.v) $(LANE_OUT)/place.v)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_OUT)/route.v) $(TOP_OUT)/place.v)

scan-check:
	$(SCAN_CHECK) $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) $(LANE_OUT)/place.log $(TOP_OUT)/place.log $(VERIFY_OUT)/scan

XCHECK_RTL ?= $(FLOW_RTL)

xcheck:
	$(XCHECK_RUN) $(XCHECK_RTL) $(VERIFY_OUT)/xcheck

# Solver multiplier's one-sum stage against the three-adder stage that it replaced, over every reachable
# product. scripts/multiplier_sum_proof.sh --mutate shows that the proof rejects a rounding constant off by one.
multiplier-proof:
	scripts/multiplier_sum_proof.sh $(VERIFY_OUT)/multiplier_proof

FLAT_LANE_NETLIST ?= $(LANE_OUT)/route.v
FLAT_LANE_SPEF ?= $(LANE_OUT)/route_CORNER.spef
FLAT_TOP_NETLIST ?= $(TOP_OUT)/route.v
FLAT_TOP_SPEF ?= $(TOP_OUT)/route_CORNER.spef

flat-timing:
	scripts/flat_timing.sh $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(VERIFY_OUT)/flat

# Clock arrivals of both routed levels, functional registers apart from the spare flops and the groups
# shifted on purpose, and each spare flop against its neighbours (*_spares.tsv). scripts/check_targets.py
# reads the tables and holds them to the skew bounds and the spare rule, so old ones go first.
CLOCK_SKEW_OUT := $(VERIFY_OUT)/clock_skew
CLOCK_SKEW = $(1) FLOW_CORNER=$(3) CLOCK_SKEW_TABLE=$(CLOCK_SKEW_OUT)/$(2)_$(3).tsv $(PNR_RUN) scripts/clock_skew.tcl \
	> $(CLOCK_SKEW_OUT)/$(2)_$(3).log 2>&1 || { tail -n 3 $(CLOCK_SKEW_OUT)/$(2)_$(3).log; exit 1; }

clock-skew:
	rm -rf $(CLOCK_SKEW_OUT)
	mkdir -p $(CLOCK_SKEW_OUT)
	$(call CLOCK_SKEW,$(LANE_ENV),arf_lane,slow)
	$(call CLOCK_SKEW,$(LANE_ENV),arf_lane,fast)
	$(call CLOCK_SKEW,$(TOP_ENV),arf_top,slow)
	$(call CLOCK_SKEW,$(TOP_ENV),arf_top,fast)
	ls $(CLOCK_SKEW_OUT)/*.tsv

# The new release's banned cells in every netlist of both levels
BANNED_NETLISTS = $(FLOW_OUT)/synth_lane/arf_lane.v $(FLOW_OUT)/synth_top/arf_top.v \
	$(foreach out,$(LANE_OUT) $(TOP_OUT),$(addprefix $(out)/,floorplan.v place.v cts.def route.v route.def)) \
	$(HANDOFF_OUT)/$(HANDOFF_SET)/arf_lane/arf_lane.v $(HANDOFF_OUT)/$(HANDOFF_SET)/arf_top/arf_top.v

banned-cells:
	$(PYTHON_EXE) scripts/check_banned.py $(KIT_UPDATE)/dont_use.tcl $(BANNED_NETLISTS)

# Release 1.0's pin order, outline and straps against the hand-off set and routed layout of each level.
# Revision 3.0 has an outline of its own, so make signoff no longer runs this comparison.
RELEASE_REFERENCE := tests/fixtures/release_1.0
RELEASE_DEF_arf_lane := $(LANE_OUT)/route.def
RELEASE_DEF_arf_top := $(TOP_OUT)/route.def

release-match:
	status=0; \
	for level in arf_lane arf_top; do \
	  def=$(RELEASE_DEF_arf_lane); [ $$level = arf_top ] && def=$(RELEASE_DEF_arf_top); \
	  $(PYTHON_EXE) scripts/check_release_match.py $$level $(HANDOFF_OUT)/$(HANDOFF_SET)/$$level/$${level}_pin_order.tsv \
	    $$def $(RELEASE_REFERENCE) || status=1; \
	done; \
	exit $$status

# Current density of both levels' supply wires and vias, from the sign-off IR runs' current tables
# The committed feed points must be those of the routed top's straps
supply-sources: $(TOP_OUT)/route.def
	python3 scripts/supply_sources.py $(TOP_OUT)/route.def --name build/flow/arf_top/route.def \
		--check signoff/arf_top_sources.toml

current-density:
	$(PYTHON_EXE) scripts/check_current_density.py --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
		--cell-libs $(KIT_UPDATE)/lib --macro-libs $(KIT_REF)/sg13g2_sram/lib --out $(VERIFY_OUT)/current_density \
		--level arf_lane $(SIGNOFF_OUT)/arf_lane_16gate $(LANE_OUT)/route.def \
		--level arf_top $(SIGNOFF_OUT)/arf_top_16gate $(TOP_OUT)/route.def

# Antennas across the lanes' edges, in the merged GDS of the top, by the kit's deck made stricter
antenna-strict: $(TOP_OUT)/arf_top.gds
	scripts/antenna_strict.sh $(TOP_OUT)/arf_top.gds arf_top $(VERIFY_OUT)/antenna

# The kit's extra DRC rules on each level's GDS as it stands, which the signed-off runs leave out as at a
# release. No stage is named, so that they can run beside another make; the top's run reads the lane's own
# whole run for the lane's layout.
drc-extra-lane:
	signoff run signoff/arf_lane_16gate_drc.toml --only drc -j $(NUM_CORES) --out $(SIGNOFF_OUT)/arf_lane_16gate_drc

drc-extra-top:
	signoff run signoff/arf_top_16gate_drc.toml --only drc -j $(NUM_CORES) --out $(SIGNOFF_OUT)/arf_top_16gate_drc

# Both levels from a clean checkout to GDS, the sign-off command on each and on the lane's metal-only
# trial, then the project's own checks.
# The strict antenna run starts first, beside the rest, as a plain script on the top's GDS, so that no
# second make walks the flow's stages at the same time; the extra DRC rules start once the lane's whole
# run is done, since the top's take over half an hour.
signoff:
	$(MAKE) --no-print-directory gds-top views-top
	scripts/antenna_strict.sh $(TOP_OUT)/arf_top.gds arf_top $(VERIFY_OUT)/antenna > build/antenna_strict.log 2>&1 & \
	status=0; \
	$(MAKE) --no-print-directory signoff-lane || status=1; \
	{ $(MAKE) --no-print-directory -k drc-extra-lane drc-extra-top > build/drc_extra.log 2>&1; \
	  echo "drc-extra exit $$?" >> build/drc_extra.log; } & \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k signoff-metal-fix metal-fix-timing metal-fix-masks || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan scan-check xcheck flat-timing equivalence-routed clock-skew \
	  bench-counters supply-sources multiplier-proof || status=1; \
	python3 scripts/check_targets.py $(SIGNOFF_OUT)/arf_lane_16gate/report.json \
	  $(SIGNOFF_OUT)/arf_top_16gate/report.json || status=1; \
	wait; \
	tail -n 3 build/antenna_strict.log; \
	grep -q '^antenna PASS' build/antenna_strict.log || status=1; \
	grep -E '^(SIGNOFF|PASS|FAIL|ERROR) ' build/drc_extra.log; \
	grep -q '^drc-extra exit 0$$' build/drc_extra.log || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory -k banned-cells current-density || status=1; \
	exit $$status

# Every landing
ci:
	bash scripts/ci.sh
