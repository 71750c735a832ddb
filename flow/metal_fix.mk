# Metal-only fix of the routed lane: a patch wired into its spare islands, the fixed GDS, the masks it
# changed and its sign-off against the base layout

FIX_PATCH ?= eco/trial_patch.txt
FIX_OUT ?= $(FLOW_OUT)/metal_fix
FIX_LANE_OUT := $(FIX_OUT)/arf_lane
STAMP_INPUTS_metal_fix_lane = $(LANE_SDC_ALL) flow/metal_fix.tcl flow/config.tcl flow/libraries.tcl flow/slacks.tcl \
	flow/parasitics.tcl $(FIX_PATCH) $(KIT_RELEASE)

.PHONY: metal-fix-lane metal-fix-masks signoff-metal-fix metal-fix-timing

metal-fix-lane: $(FIX_LANE_OUT)/arf_lane.gds $(FIX_OUT)/synth_lane/arf_lane.v

$(FIX_LANE_OUT)/route.odb: $(LANE_OUT)/route.odb $(STAMPS)/metal_fix_lane.sha
	mkdir -p $(@D)
	$(LANE_ENV) FLOW_PATCH=$(FIX_PATCH) FLOW_FIX_DIR=$(@D) $(PNR_RUN) flow/metal_fix.tcl > $(@D)/metal_fix.log 2>&1 \
		|| { tail -5 $(@D)/metal_fix.log; exit 1; }
	cat $(@D)/reports/metal_fix_summary.txt

# The stage writes route.def, route.v and the corners' SPEF beside route.odb.
$(FIX_LANE_OUT)/arf_lane.gds: $(FIX_LANE_OUT)/route.odb $(STAMPS)/gds.sha
	$(PYTHON_EXE) flow/gds.py --def $(FIX_LANE_OUT)/route.def --top arf_lane --tech $(PLATFORM_DIR)/sg13g2.lyt \
		--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
		--gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
		--allow-empty $(EMPTY_CELLS) --out $@ > $(FIX_LANE_OUT)/gds.log 2>&1
	tail -1 $(FIX_LANE_OUT)/gds.log

# The function is unchanged, so the fix is signed off against the base synthesis netlist.
$(FIX_OUT)/synth_lane/arf_lane.v: $(FLOW_OUT)/synth_lane/arf_lane.v
	mkdir -p $(@D)
	cp $< $@

metal-fix-masks: $(FIX_LANE_OUT)/masks.txt

$(FIX_LANE_OUT)/masks.txt: $(LANE_OUT)/arf_lane.gds $(FIX_LANE_OUT)/arf_lane.gds scripts/mask_diff.py
	$(PYTHON_EXE) scripts/mask_diff.py --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
		--top arf_lane $(LANE_OUT)/arf_lane.gds $(FIX_LANE_OUT)/arf_lane.gds > $@ || { cat $@; exit 1; }
	cat $@

signoff-metal-fix: metal-fix-lane
	signoff run signoff/arf_lane_16gate_metal_fix.toml -D flow=$(FIX_OUT) -j $(NUM_CORES) $(SIGNOFF_ARGS) \
		--out $(SIGNOFF_OUT)/arf_lane_16gate_metal_fix

# The used spare flop's setup and hold at its data and scan inputs and recovery and removal at its reset,
# in both modes at the slow and fast corners
FIX_SPARE_PINS ?= spare_23_sdfrbpq_1_1/D spare_23_sdfrbpq_1_1/SCD spare_23_sdfrbpq_1_1/RESET_B

metal-fix-timing: $(FIX_LANE_OUT)/route.odb
	for mode in func shift; do for corner in slow fast; do \
	  FLOW_LEVEL=arf_lane FLOW_BUILD=$(FIX_LANE_OUT) FLOW_CORNER=$$corner FLOW_MODE=$$mode SPARE_PINS='$(FIX_SPARE_PINS)' \
	    $(PNR_RUN) scripts/spare_timing.tcl > $(FIX_LANE_OUT)/spare_timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -3 $(FIX_LANE_OUT)/spare_timing_$${mode}_$$corner.log; exit 1; }; \
	  grep '^spare_timing ' $(FIX_LANE_OUT)/spare_timing_$${mode}_$$corner.log; \
	done; done
