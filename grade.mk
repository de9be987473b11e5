# SPEED GRADE 2.0
# The 100 MHz grade is a new implementation of release 1.1's function, from RTL to GDS, in a folder
# of its own. Its sources are the frozen sources with release 1.1's patches and then the grade's
# own (grade/*.patch); its layout comes from the shared flow with the grade's period, skew schedule
# and pin plan, and with the trees balanced in scan mode in the clock tree stage.
GRADE := $(DESIGN)_100mhz
GRADE_DIR := build/$(GRADE)
GRADE_PERIOD_NS := 10.0
GRADE_SOURCE_DIR := $(GRADE_DIR)/src
GRADE_JSON := $(GRADE_DIR)/design.json
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_CONFIG := signoff/$(GRADE).toml
GRADE_SCHEDULE := grade/skew_schedule.tcl
GRADE_PINS := grade/pins.txt
# The grade's schedule has no WRITE group; the macros and the NCO keep their early branch.
GRADE_EARLY_GROUPS := MACRO NCO
# The routed trim of the grade resizes and chains hundreds of base leaves, and a 0.25 ns edge at ss
# left 83 clock pins over sign-off's 150 ps at tt on the trial; 0.22 ns keeps them under it.
GRADE_CLOCK_SLEW := 0.22
# GRADE_RTL=release synthesizes release 1.1's function unchanged at the grade's period: the trial
# that the grade's patch answers.
GRADE_RTL ?= grade

.PHONY: grade_sources grade_synth grade_place grade_cts grade_route grade_finish grade_handoff signoff_grade grade_lef_check \
        grade_check grade_pins grade_pins_check grade_picture path_classes

ifeq ($(DESIGN_DIR),$(RELEASE_DIR))

# PATCHED SOURCES
grade_sources_INPUTS := $(ECO_PATCHES) $(if $(filter grade,$(GRADE_RTL)),$(GRADE_PATCHES)) $(ECO_SOURCES) $(RELEASE_JSON)
grade_sources_SETTINGS := $(GRADE_PERIOD_NS) $(GRADE_RTL)

$(GRADE_JSON): $(STAMP_DIR)/grade_sources.sha
	$(call patched_sources,$(GRADE_SOURCE_DIR),$(ECO_PATCHES) $(if $(filter grade,$(GRADE_RTL)),$(GRADE_PATCHES)),$@,$(GRADE_PERIOD_NS))

grade_sources: $(GRADE_JSON)

# THE GRADE'S FLOW
# A make of the grade's folder with the grade's settings. The shared views are built by this make
# alone and never remade by the grade's.
GRADE_GUARD := $(foreach file,$(VIEW_FILES) $(NPC_PADDING) $(GRADE_JSON),-o $(file))
GRADE_PROJECT_CHECKS := $(PROJECT_CHECKS) capture_report capture_check grade_lef_check grade_pins_check lock_edge_mutants
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_GUARD) DESIGN_DIR=$(GRADE_DIR) DESIGN_JSON=$(GRADE_JSON) \
             CLK_CORE_PERIOD_NS=$(GRADE_PERIOD_NS) SKEW_SCHEDULE=$(GRADE_SCHEDULE) PIN_PLAN=$(GRADE_PINS) \
             CAPTURE_BALANCE=1 CLOCK_PATH_REPAIR=1 EARLY_GROUPS="$(GRADE_EARLY_GROUPS)" \
             CLOCK_SLEW_TARGET=$(GRADE_CLOCK_SLEW) SIGNOFF_CONFIG=$(GRADE_CONFIG) SIGNOFF_RUN=build/signoff/$(GRADE) \
             HANDOFF_MODES="func shift capture" STAGE_GUARD="$(GRADE_GUARD)" PROJECT_CHECKS="$(GRADE_PROJECT_CHECKS)"

grade_synth: $(GRADE_JSON) views
	@$(GRADE_MAKE) synth

grade_place: $(GRADE_JSON) views
	@$(GRADE_MAKE) place

grade_cts: $(GRADE_JSON) views
	@$(GRADE_MAKE) cts

grade_route: $(GRADE_JSON) views
	@$(GRADE_MAKE) route

grade_finish: $(GRADE_JSON) views
	@$(GRADE_MAKE) finish

grade_handoff: grade_finish
	@$(GRADE_MAKE) handoff_views

# Release 1.2's final layout and hand-off set come first, since the frozen check and the abstract
# comparison read them.
signoff_grade: grade_finish eco2_handoff
	@rm -f $(GRADE_DIR)/signoff_result.txt
	@$(GRADE_MAKE) handoff_views $(GRADE_DIR)/power_sources.toml
	@$(GRADE_MAKE) signoff_checks

# One target in the grade's folder: make grade_check CHECK=skew_check
grade_check: $(GRADE_JSON) views
	@$(GRADE_MAKE) $(CHECK)

endif

# PIN PLAN
# grade/pins.txt is generated from release 1.2's final DEF by scripts/pin_plan.py. make grade_pins
# writes it again; make grade_pins_check compares it with a fresh copy.
GRADE_PINS_START ?= build/$(DESIGN)_eco2/6_final.def

grade_pins: $(GRADE_PINS_START) scripts/pin_plan.py
	python3 scripts/pin_plan.py $(GRADE_PINS_START) $(GRADE_PINS)

grade_pins_check: $(GRADE_PINS_START) scripts/pin_plan.py
	@mkdir -p $(LOG_DIR)
	python3 scripts/pin_plan.py $(GRADE_PINS_START) $(LOG_DIR)/pins_from_start.txt
	@diff -q $(GRADE_PINS) $(LOG_DIR)/pins_from_start.txt && echo "PIN PLAN PASS: $(GRADE_PINS) equals the plan of $(GRADE_PINS_START)"

# PATHS BY CLASS
# Setup paths at ss of each mode by class, on the placed database with the skew schedule as ideal
# offsets (or on a routed one with PATH_CLASSES_SPEF=...CORNER.spef): make path_classes, or
# make grade_check CHECK=path_classes for the grade.
PATH_CLASSES_DB ?= $(DESIGN_DIR)/3_place.odb
PATH_CLASSES_SPEF ?=
PATH_CLASSES_MODES ?= func shift capture
PATH_CLASSES_TAG ?= $(basename $(notdir $(PATH_CLASSES_DB)))

path_classes: $(PATH_CLASSES_DB) scripts/report_path_classes.tcl
	@mkdir -p $(DESIGN_DIR)/reports $(LOG_DIR)
	@failed=0; for mode in $(PATH_CLASSES_MODES); do \
	  PATHS_DB=$(PATH_CLASSES_DB) PATHS_MODE=$$mode $(if $(PATH_CLASSES_SPEF),PATHS_SPEF=$(subst CORNER,ss,$(PATH_CLASSES_SPEF))) \
	  PATHS_REPORT=$(DESIGN_DIR)/reports/path_classes_$(PATH_CLASSES_TAG)_$$mode.txt \
	    $(PNR) $(PNR_FLAGS) scripts/report_path_classes.tcl > $(LOG_DIR)/path_classes_$$mode.log 2>&1 || failed=1; \
	  grep -h 'FAIL' $(LOG_DIR)/path_classes_$$mode.log; \
	  sed -n '4,18p' $(DESIGN_DIR)/reports/path_classes_$(PATH_CLASSES_TAG)_$$mode.txt; \
	done; exit $$failed

# ABSTRACT AGAINST RELEASE 1.2
# The grade's hand-off LEF must equal release 1.2's in outline and in every pin's direction, use,
# layer and shape, in the same order.
GRADE_LEF_START ?= build/$(DESIGN)_eco2/handoff/$(DESIGN).lef

grade_lef_check: $(HANDOFF_DIR)/$(DESIGN).lef $(GRADE_LEF_START) scripts/compare_lef_pins.py
	python3 scripts/compare_lef_pins.py $(GRADE_LEF_START) $(HANDOFF_DIR)/$(DESIGN).lef
