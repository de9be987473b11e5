# COMPACT STEPPING B0 (release 3.1)
# Release 3.0's function, modes, outline, macro arrangement, pins and skew groups in a second base
# that holds spare cells and decap. The sources are release 3.0's (release 1.1's patches on the
# frozen sources, at 12.0 ns); the layout comes from the shared flow with the compact's settings
# and B0's own: spare clusters placed after the first global placement (flow/spares.tcl), decap
# placed before global routing (flow/decap.tcl), and the band placed at a lower density.
B0 := $(DESIGN)_compact_b0
B0_DIR ?= build/$(B0)
B0_SOURCE_DIR = $(B0_DIR)/src
B0_JSON = $(B0_DIR)/design.json
B0_CONFIG := signoff/$(B0).toml
B0_SIGNOFF_RUN ?= build/signoff/$(B0)
# The settings may be overridden for a trial in a folder of its own:
# make b0_place B0_DIR=build/b0_trial B0_PLACE_DENSITY=0.50 B0_SPARES=0
B0_PLACE_DENSITY ?= 0.40
B0_SPARES ?= 1
B0_DECAP ?= 1
B0_CLOCK_SLEW ?=
B0_CLOCK_TRIM_SLEW ?= 0.22
B0_CLOSURE_EXTRA_STEPS ?= slew_signoff

.PHONY: b0_sources b0_synth b0_place b0_cts b0_route b0_finish b0_handoff signoff_b0 b0_check b0_lef_check

ifeq ($(DESIGN_DIR),$(RELEASE_DIR))

# PATCHED SOURCES
b0_sources_INPUTS := $(ECO_PATCHES) $(ECO_SOURCES) $(RELEASE_JSON)

$(B0_JSON): $(STAMP_DIR)/b0_sources.sha
	$(call patched_sources,$(B0_SOURCE_DIR),$(ECO_PATCHES),$@)

b0_sources: $(B0_JSON)

# B0'S FLOW
# A make of B0's folder with the compact's settings and B0's own. The shared views are built by
# this make alone and never remade by B0's.
B0_GUARD = $(foreach file,$(VIEW_FILES) $(NPC_PADDING) $(B0_JSON),-o $(file))
B0_PROJECT_CHECKS := $(COMPACT_PROJECT_CHECKS) spare_check decap_check decap_fault b0_lef_check
B0_MAKE = $(MAKE) --no-print-directory $(B0_GUARD) DESIGN_DIR=$(B0_DIR) DESIGN_JSON=$(B0_JSON) \
          SKEW_SCHEDULE=$(COMPACT_SCHEDULE) MACRO_ARRANGEMENT=flow/arrangement_compact.tcl \
          CAPTURE_BALANCE=1 CLOCK_PATH_REPAIR=1 EARLY_GROUPS="$(COMPACT_EARLY_GROUPS)" \
          SPARES=$(B0_SPARES) DECAP=$(B0_DECAP) PLACE_DENSITY=$(B0_PLACE_DENSITY) CLOCK_SLEW_TARGET=$(B0_CLOCK_SLEW) CLOCK_TRIM_SLEW=$(B0_CLOCK_TRIM_SLEW) CLOSURE_EXTRA_STEPS=$(B0_CLOSURE_EXTRA_STEPS) \
          SIGNOFF_CONFIG=$(B0_CONFIG) SIGNOFF_RUN=$(B0_SIGNOFF_RUN) \
          HANDOFF_MODES="func shift capture" STAGE_GUARD="$(B0_GUARD)" PROJECT_CHECKS="$(B0_PROJECT_CHECKS)"

b0_synth: $(B0_JSON) views
	@$(B0_MAKE) synth

b0_place: $(B0_JSON) views
	@$(B0_MAKE) place

b0_cts: $(B0_JSON) views
	@$(B0_MAKE) cts

b0_route: $(B0_JSON) views
	@$(B0_MAKE) route

b0_finish: $(B0_JSON) views
	@$(B0_MAKE) finish

b0_handoff: b0_finish
	@$(B0_MAKE) handoff_views

# The frozen check reads release 3.0's final DEF and the abstract check its hand-off LEF. Both come
# from release 3.0's sign-off target, so that no two makes build its hand-off views at once.
signoff_b0: b0_finish signoff_compact
	@rm -f $(B0_DIR)/signoff_result.txt
	@$(B0_MAKE) handoff_views $(B0_DIR)/power_sources.toml
	@$(B0_MAKE) signoff_checks

# One target in B0's folder: make b0_check CHECK=floorplan_check
b0_check: $(B0_JSON) views
	@$(B0_MAKE) $(CHECK)

endif

# ABSTRACT AGAINST RELEASE 3.0
# B0 takes release 3.0's slot, so its hand-off LEF must equal release 3.0's in outline and in every
# pin's direction, use, layer and shape, in the same order.
B0_LEF_START ?= build/$(DESIGN)_compact/handoff/$(DESIGN).lef

b0_lef_check: $(HANDOFF_DIR)/$(DESIGN).lef $(B0_LEF_START) scripts/compare_lef_pins.py
	python3 scripts/compare_lef_pins.py $(B0_LEF_START) $(HANDOFF_DIR)/$(DESIGN).lef

# LAYOUT PICTURE
# The hand-off GDS with every spare cluster marked in yellow, for the documents.
.PHONY: b0_picture
b0_picture: $(B0_DIR)/handoff/$(DESIGN).gds $(B0_DIR)/handoff/$(DESIGN)_spare_map.tsv scripts/picture_spares.py
	$(PYTHON_EXE) scripts/picture_spares.py --gds $(B0_DIR)/handoff/$(DESIGN).gds \
	    --spare-map $(B0_DIR)/handoff/$(DESIGN)_spare_map.tsv --output $(B0_DIR)/reports/layout_spares.png
