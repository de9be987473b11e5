# COMPACT STEPPING B1, RELEASE 3.4
# B1's function (B0's sources with the patches of eco/b1) and six control fixes, placed and routed
# anew with B0's settings. The layout keeps B0's outline, pins and skew groups.
B1 := $(DESIGN)_compact_b1
B1_DIR ?= build/$(B1)
B1_SOURCE_DIR = $(B1_DIR)/src
B1_JSON = $(B1_DIR)/design.json
B1_CONFIG := signoff/$(B1).toml
B1_PINS := compact/b0_pins.txt
B1_FUNCTION_PATCHES := $(addprefix eco/b1/,bench.patch cases.patch model.patch rtl.patch)
B1_FIX_RTL := eco/b1/rtl_fixes.patch
B1_THRESHOLD_RTL := eco/b1/rtl_threshold.patch
B1_FIX_BENCH := eco/b1/bench_fixes.patch
B1_PATCHES := $(ECO_PATCHES) $(B1_FUNCTION_PATCHES) $(wildcard $(B1_FIX_RTL) $(B1_THRESHOLD_RTL) $(B1_FIX_BENCH))

# Release 3.2's RTL with the fixed testbench, on which each case of the five control fixes must fail.
B1_BEFORE_DIR = $(B1_DIR)/before
B1_BEFORE_JSON = $(B1_BEFORE_DIR)/design.json
B1_BEFORE_PATCHES := $(filter-out $(B1_FIX_RTL) $(B1_THRESHOLD_RTL),$(B1_PATCHES))

# Release 3.3's RTL with the fixed testbench, on which the search threshold's case must fail.
B1_R33_DIR = $(B1_DIR)/release33
B1_R33_JSON = $(B1_R33_DIR)/design.json
B1_R33_PATCHES := $(filter-out $(B1_THRESHOLD_RTL),$(B1_PATCHES))

.PHONY: b1_sources b1_before_sources b1_r33_sources

ifeq ($(DESIGN_DIR),$(RELEASE_DIR))

# PATCHED SOURCES
b1_sources_INPUTS := $(B1_PATCHES) $(ECO_SOURCES) $(RELEASE_JSON)

$(B1_JSON): $(STAMP_DIR)/b1_sources.sha
	$(call patched_sources,$(B1_SOURCE_DIR),$(B1_PATCHES),$@)

b1_sources: $(B1_JSON)

b1_before_INPUTS := $(B1_BEFORE_PATCHES) $(ECO_SOURCES) $(RELEASE_JSON)

$(B1_BEFORE_JSON): $(STAMP_DIR)/b1_before.sha
	$(call patched_sources,$(B1_BEFORE_DIR)/src,$(B1_BEFORE_PATCHES),$@)

b1_before_sources: $(B1_BEFORE_JSON)

b1_r33_INPUTS := $(B1_R33_PATCHES) $(ECO_SOURCES) $(RELEASE_JSON)

$(B1_R33_JSON): $(STAMP_DIR)/b1_r33.sha
	$(call patched_sources,$(B1_R33_DIR)/src,$(B1_R33_PATCHES),$@)

b1_r33_sources: $(B1_R33_JSON)

# B1'S FLOW
# A make of B1's folder with B0's settings, and capture constraints that time scan_en. The shared
# views are built by this make alone and never remade by B1's.
B1_SDC_CAPTURE := constraints/capture_scan_en.sdc
B1_SPARE_FREE_BINS ?= 1
B1_DECAP_TOPUP ?= 1
B1_GUARD = $(foreach file,$(VIEW_FILES) $(NPC_PADDING) $(B1_JSON),-o $(file))
B1_PROJECT_CHECKS := $(COMPACT_PROJECT_CHECKS) spare_check decap_check b1_lef_check b1_pins_check
B1_MAKE = $(MAKE) --no-print-directory $(B1_GUARD) DESIGN_DIR=$(B1_DIR) DESIGN_JSON=$(B1_JSON) \
          SKEW_SCHEDULE=$(COMPACT_SCHEDULE) MACRO_ARRANGEMENT=flow/arrangement_compact.tcl \
          CAPTURE_BALANCE=1 CLOCK_PATH_REPAIR=1 EARLY_GROUPS="$(COMPACT_EARLY_GROUPS)" SDC_CAPTURE=$(B1_SDC_CAPTURE) PIN_PLAN=$(B1_PINS) \
          SPARES=$(B0_SPARES) DECAP=$(B0_DECAP) PLACE_DENSITY=$(B0_PLACE_DENSITY) CLOCK_SLEW_TARGET=$(B0_CLOCK_SLEW) CLOCK_TRIM_SLEW=$(B0_CLOCK_TRIM_SLEW) CLOSURE_EXTRA_STEPS=$(B0_CLOSURE_EXTRA_STEPS) CLOCK_TRIM_BYPASS=1 \
          SPARE_FREE_BINS=$(B1_SPARE_FREE_BINS) DECAP_TOPUP=$(B1_DECAP_TOPUP) \
          SIGNOFF_CONFIG=$(B1_CONFIG) SIGNOFF_RUN=build/signoff/$(B1) \
          HANDOFF_MODES="func shift capture" STAGE_GUARD="$(B1_GUARD)" PROJECT_CHECKS="$(B1_PROJECT_CHECKS)"

.PHONY: b1_synth b1_place b1_cts b1_route b1_finish b1_handoff signoff_b1 b1_check b1_lef_check

b1_synth: $(B1_JSON) views
	@$(B1_MAKE) synth

b1_place: $(B1_JSON) views
	@$(B1_MAKE) place

b1_cts: $(B1_JSON) views
	@$(B1_MAKE) cts

b1_route: $(B1_JSON) views
	@$(B1_MAKE) route

b1_finish: $(B1_JSON) views
	@$(B1_MAKE) finish

b1_handoff: b1_finish
	@$(B1_MAKE) handoff_views

# The frozen check reads B0's final DEF and the abstract check its hand-off LEF, both from B0's
# sign-off target, so that no two makes build B0's hand-off views at once.
signoff_b1: b1_finish signoff_b0
	@rm -f $(B1_DIR)/signoff_result.txt
	@$(B1_MAKE) handoff_views $(B1_DIR)/power_sources.toml
	@$(B1_MAKE) signoff_checks

# One target in B1's folder: make b1_check CHECK=spare_check
b1_check: $(B1_JSON) views
	@$(B1_MAKE) $(CHECK)

endif

# PIN PLAN
# compact/b0_pins.txt is generated from B0's final DEF by scripts/pin_plan.py, since the pin placer
# moves pins with the netlist. make b1_pins writes it again; make b1_pins_check compares it with a
# fresh copy.
B1_PINS_START ?= build/$(DESIGN)_compact_b0/6_final.def

.PHONY: b1_pins b1_pins_check

b1_pins: $(B1_PINS_START) scripts/pin_plan.py
	python3 scripts/pin_plan.py $(B1_PINS_START) $(B1_PINS) --source "stepping B0"

b1_pins_check: $(B1_PINS_START) scripts/pin_plan.py
	@mkdir -p $(LOG_DIR)
	python3 scripts/pin_plan.py $(B1_PINS_START) $(LOG_DIR)/b1_pins_from_start.txt --source "stepping B0"
	@diff -q $(B1_PINS) $(LOG_DIR)/b1_pins_from_start.txt && echo "PIN PLAN PASS: $(B1_PINS) equals the plan of $(B1_PINS_START)"

# ABSTRACT AGAINST B0
# B1 takes B0's slot, so its hand-off LEF must equal B0's in outline and in every pin's direction,
# use, layer and shape, in the same order.
B1_LEF_START ?= build/$(DESIGN)_compact_b0/handoff/$(DESIGN).lef

b1_lef_check: $(HANDOFF_DIR)/$(DESIGN).lef $(B1_LEF_START) scripts/compare_lef_pins.py
	python3 scripts/compare_lef_pins.py $(B1_LEF_START) $(HANDOFF_DIR)/$(DESIGN).lef

# LAYOUT PICTURE
# The hand-off GDS with every spare cluster marked in yellow, for the documents.
.PHONY: b1_picture
b1_picture: $(B1_DIR)/handoff/$(DESIGN).gds $(B1_DIR)/handoff/$(DESIGN)_spare_map.tsv scripts/picture_spares.py
	$(PYTHON_EXE) scripts/picture_spares.py --gds $(B1_DIR)/handoff/$(DESIGN).gds \
	    --spare-map $(B1_DIR)/handoff/$(DESIGN)_spare_map.tsv --output $(B1_DIR)/reports/layout_spares.png
