# COMPACT DERIVATIVE 3.0
# Release 1.1's function with release 1.2's three modes in a die of at most 3,500,000 um2: a new
# implementation from RTL to GDS in a folder of its own. Its sources are the frozen sources with
# release 1.1's patches, synthesized at 12.0 ns; its layout comes from the shared flow with the
# compact's macro arrangement and outline (flow/arrangement_compact.tcl), its own skew schedule, and
# the trees balanced in scan mode in the clock tree stage, as in the grade.
COMPACT := $(DESIGN)_compact
COMPACT_DIR ?= build/$(COMPACT)
COMPACT_SOURCE_DIR = $(COMPACT_DIR)/src
COMPACT_JSON = $(COMPACT_DIR)/design.json
COMPACT_CONFIG := signoff/$(COMPACT).toml
COMPACT_SCHEDULE := compact/skew_schedule.tcl
# The arrangement trial with a channel west of bin 0 builds in a folder of its own:
# make compact_place COMPACT_ARRANGEMENT=flow/arrangement_compact_west.tcl COMPACT_DIR=build/compact_west
COMPACT_ARRANGEMENT ?= flow/arrangement_compact.tcl
COMPACT_EARLY_GROUPS := MACRO WRITE NCO

.PHONY: compact_sources compact_synth compact_place compact_cts compact_route compact_finish compact_handoff \
        signoff_compact compact_check compact_floorplan_faults

ifeq ($(DESIGN_DIR),$(RELEASE_DIR))

# PATCHED SOURCES
compact_sources_INPUTS := $(ECO_PATCHES) $(ECO_SOURCES) $(RELEASE_JSON)

$(COMPACT_JSON): $(STAMP_DIR)/compact_sources.sha
	$(call patched_sources,$(COMPACT_SOURCE_DIR),$(ECO_PATCHES),$@)

compact_sources: $(COMPACT_JSON)

# THE COMPACT'S FLOW
# A make of the compact's folder with its settings. The shared views are built by this make alone
# and never remade by the compact's.
COMPACT_GUARD = $(foreach file,$(VIEW_FILES) $(NPC_PADDING) $(COMPACT_JSON),-o $(file))
COMPACT_PROJECT_CHECKS := $(PROJECT_CHECKS) capture_report capture_check
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_GUARD) DESIGN_DIR=$(COMPACT_DIR) DESIGN_JSON=$(COMPACT_JSON) \
               SKEW_SCHEDULE=$(COMPACT_SCHEDULE) MACRO_ARRANGEMENT=$(COMPACT_ARRANGEMENT) \
               CAPTURE_BALANCE=1 CLOCK_PATH_REPAIR=1 EARLY_GROUPS="$(COMPACT_EARLY_GROUPS)" \
               SIGNOFF_CONFIG=$(COMPACT_CONFIG) SIGNOFF_RUN=build/signoff/$(COMPACT) \
               HANDOFF_MODES="func shift capture" STAGE_GUARD="$(COMPACT_GUARD)" PROJECT_CHECKS="$(COMPACT_PROJECT_CHECKS)"

compact_synth: $(COMPACT_JSON) views
	@$(COMPACT_MAKE) synth

compact_place: $(COMPACT_JSON) views
	@$(COMPACT_MAKE) place

compact_cts: $(COMPACT_JSON) views
	@$(COMPACT_MAKE) cts

compact_route: $(COMPACT_JSON) views
	@$(COMPACT_MAKE) route

compact_finish: $(COMPACT_JSON) views
	@$(COMPACT_MAKE) finish

compact_handoff: compact_finish
	@$(COMPACT_MAKE) handoff_views

signoff_compact: compact_finish
	@rm -f $(COMPACT_DIR)/signoff_result.txt
	@$(COMPACT_MAKE) handoff_views $(COMPACT_DIR)/power_sources.toml
	@$(COMPACT_MAKE) signoff_checks

# One target in the compact's folder: make compact_check CHECK=floorplan_check
compact_check: $(COMPACT_JSON) views
	@$(COMPACT_MAKE) $(CHECK)

endif

# FLOORPLAN FAULTS
# The floorplan stage and the floorplan check, each on a bad input of tests/floorplan, in folders of
# their own: bin 0 with its address pins at the die edge and a tie-off edge 5 um from the keep-out
# must stop the floorplan stage, and an outline at 55% on the release's basis must fail the check's
# utilization and die area. The target passes only when every case fails as it should.
COMPACT_FAULT_DIR := build/compact_faults
compact_floorplan_faults:
	@mkdir -p $(COMPACT_FAULT_DIR); failed=""; \
	for case in bin0_r0:'used pins on its' tie_edge_5um:'edge of tie-offs is'; do \
	  name=$${case%%:*}; expected=$${case#*:}; folder=$(COMPACT_FAULT_DIR)/$$name; \
	  if $(MAKE) --no-print-directory compact_check CHECK=floorplan COMPACT_DIR=$$folder \
	      COMPACT_ARRANGEMENT=tests/floorplan/$$name.tcl > $(COMPACT_FAULT_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the floorplan stage passed"; failed="$$failed $$name"; \
	  elif grep -q "$$expected" $$folder/logs/floorplan.log; then \
	    echo "$$name: stopped as expected: $$(grep -m 1 "$$expected" $$folder/logs/floorplan.log)"; \
	  else echo "$$name: stopped without '$$expected'"; failed="$$failed $$name"; fi; \
	done; \
	folder=$(COMPACT_FAULT_DIR)/outline_55; \
	$(MAKE) --no-print-directory compact_place COMPACT_DIR=$$folder COMPACT_ARRANGEMENT=tests/floorplan/outline_55.tcl \
	    > $(COMPACT_FAULT_DIR)/outline_55.log 2>&1 || failed="$$failed outline_55_place"; \
	if $(MAKE) --no-print-directory compact_check CHECK=floorplan_check COMPACT_DIR=$$folder \
	    COMPACT_ARRANGEMENT=tests/floorplan/outline_55.tcl > $(COMPACT_FAULT_DIR)/outline_55_check.log 2>&1; then \
	  echo "outline_55: the floorplan check passed"; failed="$$failed outline_55"; \
	elif grep -q '^FAIL utilization' $(COMPACT_FAULT_DIR)/outline_55_check.log && \
	     grep -q '^FAIL die_area' $(COMPACT_FAULT_DIR)/outline_55_check.log; then \
	  echo "outline_55: failed as expected:"; grep '^FAIL' $(COMPACT_FAULT_DIR)/outline_55_check.log; \
	else echo "outline_55: failed without the utilization and die area lines"; failed="$$failed outline_55"; fi; \
	if [ -n "$$failed" ]; then echo "FLOORPLAN FAULTS FAIL:$$failed"; exit 1; fi; \
	echo "FLOORPLAN FAULTS PASS: every bad input was refused"
