# RELEASE 1.2 ECO
# Capture-mode timing of release 1.2 is an ECO on the routed database of release 1.1: a delay on
# scan_clk's branch into the pclk clock mux. The sources, the synthesized netlist and the scan
# chains are release 1.1's.
ECO2 := $(DESIGN)_eco2
ECO2_DIR := build/$(ECO2)
ECO2_CONFIG := signoff/$(ECO2).toml
SDC_CAPTURE := constraints/capture.sdc
export SDC_CAPTURE

.PHONY: eco2_place eco2_route eco2_final eco2_handoff signoff_eco2 eco2_check eco2_picture capture_report capture_report_start

ifeq ($(DESIGN_DIR),$(RELEASE_DIR))

# DELAY ON THE SCAN CLOCK BRANCH
eco2_place_INPUTS := eco/eco2_place.tcl eco/eco1_common.tcl $(FLOW_SETTINGS) $(ECO_DIR)/6_final.odb $(SDC_FUNC) $(VIEW_FILES)

$(ECO2_DIR)/eco2_place.odb: $(STAMP_DIR)/eco2_place.sha
	@mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	@echo "eco2_place: $(ECO2_DIR)/logs/eco2_place.log"
	@ECO_DIR=$(ECO2_DIR) ECO_START_DB=$(ECO_DIR)/6_final.odb \
	    $(PNR) $(PNR_FLAGS) eco/eco2_place.tcl > $(ECO2_DIR)/logs/eco2_place.log 2>&1 \
	    || { tail -n 40 $(ECO2_DIR)/logs/eco2_place.log; exit 1; }

eco2_place: $(ECO2_DIR)/eco2_place.odb

# ROUTING OF THE CHANGED NETS
eco2_route_INPUTS := eco/eco2_route.tcl eco/eco1_common.tcl $(FLOW_SETTINGS) $(ECO2_DIR)/eco2_place.odb $(SDC_FUNC) $(VIEW_FILES)

$(ECO2_DIR)/eco2_route.odb: $(STAMP_DIR)/eco2_route.sha
	@echo "eco2_route: $(ECO2_DIR)/logs/eco2_route.log"
	@ECO_DIR=$(ECO2_DIR) $(PNR) $(PNR_FLAGS) eco/eco2_route.tcl > $(ECO2_DIR)/logs/eco2_route.log 2>&1 \
	    || { tail -n 40 $(ECO2_DIR)/logs/eco2_route.log; exit 1; }

eco2_route: $(ECO2_DIR)/eco2_route.odb

# NEW NETS ON SIGN-OFF'S EXTRACTION, FINAL VIEWS AND GDS
eco2_final_INPUTS := eco/eco2_final.tcl eco/eco1_common.tcl flow/extract.tcl flow/stream_gds.py scripts/handoff_gds.py \
                     $(FLOW_SETTINGS) $(ECO2_DIR)/eco2_route.odb $(SDC_CAPTURE) $(VIEW_FILES)

$(ECO2_DIR)/6_final.odb $(ECO2_DIR)/6_final.def $(ECO2_DIR)/6_final.v $(ECO2_DIR)/6_final.gds &: $(STAMP_DIR)/eco2_final.sha
	@echo "eco2_final: $(ECO2_DIR)/logs/eco2_final.log"
	@ECO_DIR=$(ECO2_DIR) PYTHON_EXE=$(PYTHON_EXE) $(PNR) $(PNR_FLAGS) eco/eco2_final.tcl > $(ECO2_DIR)/logs/eco2_final.log 2>&1 \
	    || { tail -n 40 $(ECO2_DIR)/logs/eco2_final.log; exit 1; }

eco2_final: $(ECO2_DIR)/6_final.gds

$(ECO2_DIR)/synth.v: $(ECO_DIR)/synth.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_DIR)/reports/scan_chains.txt: $(ECO_DIR)/reports/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

ECO2_LAYOUT := $(addprefix $(ECO2_DIR)/,6_final.gds synth.v reports/scan_chains.txt)

# CHECKS ON THE LAYOUT OF RELEASE 1.2
# As for release 1.1, in a make of its own folder, against release 1.1's layout and views, with
# the capture mode among the hand-off constraints.
ECO2_PRODUCTS := $(addprefix $(ECO2_DIR)/,synth.v 6_final.odb 6_final.def 6_final.v 6_final.gds reports/scan_chains.txt) \
                 $(VIEW_FILES) $(NPC_PADDING)
ECO2_GUARD := $(foreach file,$(ECO2_PRODUCTS),-o $(file))
ECO2_PROJECT_CHECKS := $(PROJECT_CHECKS) eco_routing_check eco_liberty_report capture_report_start capture_report capture_check
ECO2_MAKE = $(MAKE) --no-print-directory $(ECO2_GUARD) DESIGN_DIR=$(ECO2_DIR) DESIGN_JSON=$(ECO_JSON) \
            SIGNOFF_CONFIG=$(ECO2_CONFIG) SIGNOFF_RUN=build/signoff/$(ECO2) HANDOFF_GDS=signed STAGE_GUARD="$(ECO2_GUARD)" \
            FLOORPLAN_CHECK_DB=$(ECO2_DIR)/6_final.odb PROJECT_CHECKS="$(ECO2_PROJECT_CHECKS)" \
            HANDOFF_MODES="func shift capture" ECO_STEM=eco2 ECO_START_DEF=$(ECO_DIR)/6_final.def \
            ECO_START_HANDOFF=$(ECO_DIR)/handoff

# make handoff builds the set of release 1.2.
eco2_handoff: $(ECO2_LAYOUT)
	@$(ECO2_MAKE) handoff_views

handoff: eco2_handoff

# Release 1.1's views come first, since the checks of release 1.2 compare with them.
# Its hand-off set comes from eco2_handoff, which the grade's checks read too, so that one make
# writes it.
signoff_eco2: $(ECO2_LAYOUT) eco_handoff eco2_handoff
	@rm -f $(ECO2_DIR)/signoff_result.txt
	@$(ECO2_MAKE) $(ECO2_DIR)/power_sources.toml
	@$(ECO2_MAKE) signoff_checks

# One project check on the layout of release 1.2: make eco2_check CHECK=capture_check
eco2_check:
	@$(ECO2_MAKE) $(CHECK)

endif

# CAPTURE PATHS BY CLASS
# The capture mode's failing paths at ss and ff by class, with the worst slack between the trees,
# and the same pairs of pins timed in func and shift. The open timer reads the DEF with the
# hand-off parasitics, which are sign-off's extraction; the layout tool's timer read port hold
# slacks in capture up to 0.1 ns away from it.
CAPTURE_DEF ?= $(DESIGN_DIR)/6_final.def
CAPTURE_SPEF ?= $(DESIGN_DIR)/handoff/$(DESIGN)_CORNER.spef
CAPTURE_REPORTS ?= $(DESIGN_DIR)/reports/capture

capture_report: $(CAPTURE_DEF) $(subst CORNER,ss,$(CAPTURE_SPEF)) $(subst CORNER,ff,$(CAPTURE_SPEF)) \
                scripts/report_capture_paths.tcl $(SDC_CAPTURE) $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(dir $(CAPTURE_REPORTS)) $(LOG_DIR)
	@failed=0; for corner in ss ff; do for mode in capture func shift; do \
	  PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_DEF=$(CAPTURE_DEF) PATHS_SPEF=$(subst CORNER,$$corner,$(CAPTURE_SPEF)) \
	  PATHS_REPORT=$(CAPTURE_REPORTS)_$${mode}_$$corner.rpt PATHS_PAIRS=$(CAPTURE_REPORTS)_pairs_$$corner.tsv \
	    openroad -no_splash -exit -threads $(THREADS) scripts/report_capture_paths.tcl \
	    > $(LOG_DIR)/$(notdir $(CAPTURE_REPORTS))_$${mode}_$$corner.log 2>&1 || { failed=1; break; }; \
	done; done; \
	for corner in ss ff; do sed -n '/^hold/,/^$$/p' $(CAPTURE_REPORTS)_capture_$$corner.rpt; done; exit $$failed

# The same report on the start layout.
capture_report_start:
	@$(MAKE) --no-print-directory $(STAGE_GUARD) capture_report CAPTURE_DEF=$(ECO_START_DEF) \
	    CAPTURE_SPEF=$(ECO_START_HANDOFF)/$(DESIGN)_CORNER.spef CAPTURE_REPORTS=$(DESIGN_DIR)/reports/capture_start

# PICTURE OF THE CHANGE
# The branch buffer sits by its buf_6 at the south end, and the chain by the mux at the north end.
ECO2_PICTURE_AREA ?= 1700 1120 1940 1720

eco2_picture: $(ECO2_DIR)/6_final.def eco/eco1_picture.tcl
	ECO_DIR=$(ECO2_DIR) PICTURE_AREA="$(ECO2_PICTURE_AREA)" PICTURE_OUTPUT=$(ECO2_DIR)/reports/eco2_branch.png QT_QPA_PLATFORM=offscreen \
	PICTURE_CELLS="$$(awk '/^cells added/ {cells = 1; next} /^[^ ]/ {cells = 0} cells {print $$1}' $(ECO2_DIR)/reports/eco2_place.rpt)" \
	PICTURE_NETS="$$(awk '/^nets changed/ {nets = 1; next} /^[^ ]/ {nets = 0} nets {print $$1}' $(ECO2_DIR)/reports/eco2_place.rpt)" \
	    openroad -no_splash -exit -gui -threads $(THREADS) eco/eco1_picture.tcl > $(ECO2_DIR)/logs/eco2_picture.log 2>&1
