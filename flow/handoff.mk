# Hand-off sets of the lane and the top

ifeq ($(LANE_OUT),)
$(error flow/handoff.mk must be included after flow/flow.mk, whose folders it reads)
endif

HANDOFF_OUT ?= build/handoff
# The manifests name the commit that the routed databases were built from. A clean make signoff builds
# them from the checkout, which is the default.
HANDOFF_COMMIT ?= HEAD
HANDOFF_SET := 3.0
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_MEMORIES := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
HANDOFF_FILES = $(addprefix $(HANDOFF_OUT)/$(1)/$(2)/$(2),.gds .lef .v $(HANDOFF_CORNERS:%=_%.lib) \
	$(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=.%.sdc) _pin_order.tsv _spares.tsv) \
	$(addprefix $(HANDOFF_OUT)/$(1)/$(2)/,$(HANDOFF_EXTRA_$(2)))

# Routed databases and views are named by their absolute paths, which make keeps apart from the flow's
# own targets, so a hand-off takes them as they stand and never starts a flow stage. A missing one stops it.
HANDOFF_LANE := $(abspath $(LANE_OUT))
HANDOFF_TOP := $(abspath $(TOP_OUT))
HANDOFF_LANE_VIEW_DIR := $(abspath $(LANE_VIEWS))
HANDOFF_TOP_VIEW_DIR := $(HANDOFF_TOP)/views
HANDOFF_RELEASE := $(abspath $(KIT_UPDATE))

# The new kit release's cells and rules, and the kit's memories
HANDOFF_MEMORY_LIBS := $(foreach macro,$(HANDOFF_MEMORIES),$(foreach suffix,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,\
	$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(suffix).lib))
HANDOFF_LIBS_$(HANDOFF_SET) := $(HANDOFF_RELEASE)/lib
HANDOFF_RULES_$(HANDOFF_SET) := $(HANDOFF_RELEASE)/rcx_patterns.rules
HANDOFF_KIT_$(HANDOFF_SET) := $(HANDOFF_RELEASE)/release.txt $(HANDOFF_RELEASE)/setRC.tcl $(HANDOFF_RULES_$(HANDOFF_SET)) \
	$(HANDOFF_RELEASE)/dont_use.tcl $(wildcard $(HANDOFF_LIBS_$(HANDOFF_SET))/*.lib) \
	$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(HANDOFF_MEMORY_LIBS)
HANDOFF_RELEASE_$(HANDOFF_SET) := --kit-release-file $(HANDOFF_RELEASE)/release.txt --kit-root $(KIT_UPDATE)

.PHONY: handoff handoff-always
handoff-always:

handoff: $(HANDOFF_OUT)/$(HANDOFF_SET)/arf_lane/manifest.json $(HANDOFF_OUT)/$(HANDOFF_SET)/arf_top/manifest.json

# One session of scripts/handoff_views.tcl: $(1) to $(4) as below, $(5) step, $(6) mode, $(7) tool, $(8) log
HANDOFF_SESSION = FLOW_LEVEL=$(2) FLOW_BUILD=$(3) HANDOFF_STEP=$(5) HANDOFF_MODE=$(6) HANDOFF_DIR=$(HANDOFF_OUT)/$(1)/$(2) \
	HANDOFF_WORK=$(HANDOFF_OUT)/$(1)/logs HANDOFF_DB=$(3)/$(4).odb HANDOFF_LIB_DIR=$(HANDOFF_LIBS_$(1)) \
	HANDOFF_RULES=$(HANDOFF_RULES_$(1)) HANDOFF_LANE_DIR=$(HANDOFF_OUT)/$(1)/arf_lane $(7) scripts/handoff_views.tcl \
	> $(HANDOFF_OUT)/$(1)/logs/$(8).log 2>&1 && tail -1 $(HANDOFF_OUT)/$(1)/logs/$(8).log \
	|| { tail -5 $(HANDOFF_OUT)/$(1)/logs/$(8).log; exit 1; }

# What the top's sessions read of the lane in set $(1)
HANDOFF_LANE_VIEWS = $(HANDOFF_OUT)/$(1)/arf_lane/arf_lane.lef $(HANDOFF_CORNERS:%=$(HANDOFF_OUT)/$(1)/arf_lane/arf_lane_%.lib)

# One level of one set: $(1) set, $(2) level, $(3) folder of the routed files, $(4) their stem,
# $(5) folder of the level's views
define HANDOFF_LEVEL
$(HANDOFF_OUT)/$(1)/$(2)/$(2).gds: $(3)/$(2).gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(2)/$(2).v: $(3)/$(4).v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(2)/$(2).lef: $(5)/$(2).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_CORNERS:%=$(HANDOFF_OUT)/$(1)/$(2)/$(2)_%.lib): $(HANDOFF_OUT)/$(1)/$(2)/$(2)_%.lib: $(5)/$(2)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

# The routing stage writes one SPEF a corner, as sign-off extracts them.
$(HANDOFF_CORNERS:%=$(HANDOFF_OUT)/$(1)/$(2)/$(2)_%.spef): $(HANDOFF_OUT)/$(1)/$(2)/$(2)_%.spef: $(3)/$(4)_%.spef
	mkdir -p $$(@D) $(HANDOFF_OUT)/$(1)/logs
	cp $$< $$@

# The routed database writes the SDC, and two fresh sessions read it back on the hand-off netlist.
$(HANDOFF_MODES:%=$(HANDOFF_OUT)/$(1)/$(2)/$(2).%.sdc): $(HANDOFF_OUT)/$(1)/$(2)/$(2).%.sdc: $(3)/$(4).odb \
		$(HANDOFF_CORNERS:%=$(HANDOFF_OUT)/$(1)/$(2)/$(2)_%.spef) $(HANDOFF_OUT)/$(1)/$(2)/$(2).v \
		constraints/$(2).%.sdc constraints/$(2).sdc scripts/handoff_views.tcl \
		$(if $(filter arf_top,$(2)),$(call HANDOFF_LANE_VIEWS,$(1)))
	$(call HANDOFF_SESSION,$(1),$(2),$(3),$(4),sdc,$$*,$(PNR_RUN) -no_splash,$(2)_$$*_sdc)
	$(call HANDOFF_SESSION,$(1),$(2),$(3),$(4),check,$$*,$(PNR_RUN) -no_splash,$(2)_$$*_check)
	$(call HANDOFF_SESSION,$(1),$(2),$(3),$(4),parse,$$*,openroad -exit -no_splash,$(2)_$$*_parse)

$(HANDOFF_OUT)/$(1)/$(2)/$(2)_pin_order.tsv: $(3)/$(4).def $(HANDOFF_OUT)/$(1)/$(2)/$(2).lef \
		$(HANDOFF_OUT)/$(1)/$(2)/$(2).v scripts/handoff_manifest.py
	$(PYTHON_EXE) scripts/handoff_manifest.py pins --level $(2) --def $(3)/$(4).def \
		--lef $(HANDOFF_OUT)/$(1)/$(2)/$(2).lef --netlist $(HANDOFF_OUT)/$(1)/$(2)/$(2).v --out $$@

$(HANDOFF_OUT)/$(1)/$(2)/$(2)_spares.tsv: $(3)/$(4).def scripts/handoff_manifest.py $(HANDOFF_USED_$(2))
	mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/handoff_manifest.py spares --level $(2) --def $(3)/$(4).def \
		$(addprefix --used ,$(HANDOFF_USED_$(2))) --out $$@

$(HANDOFF_OUT)/$(1)/$(2)/$(2)_masks.txt: $(3)/masks.txt
	mkdir -p $$(@D)
	cp $$< $$@

# Rewritten on every call, so that it names the checkout of the last one
$(HANDOFF_OUT)/$(1)/$(2)/manifest.json: $(call HANDOFF_FILES,$(1),$(2)) $(HANDOFF_KIT_$(1)) scripts/handoff_manifest.py \
		handoff-always
	$(PYTHON_EXE) scripts/handoff_manifest.py manifest --level $(2) --set $(1) --dir $$(@D) --commit $(HANDOFF_COMMIT) \
		$(HANDOFF_RELEASE_$(1)) $(addprefix --kit-file ,$(HANDOFF_KIT_$(1))) $(addprefix --extra ,$(HANDOFF_EXTRA_$(2)))
endef

$(eval $(call HANDOFF_LEVEL,$(HANDOFF_SET),arf_lane,$(HANDOFF_LANE),route,$(HANDOFF_LANE_VIEW_DIR)))
$(eval $(call HANDOFF_LEVEL,$(HANDOFF_SET),arf_top,$(HANDOFF_TOP),route,$(HANDOFF_TOP_VIEW_DIR)))
