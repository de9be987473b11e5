# RELEASE 1.1 ECO
# The lock-lost flag of release 1.1 is an ECO on the routed database of release 1.0. Its RTL, model,
# testbench and test-case changes are patches in eco/, applied to a copy of the frozen sources.
ECO := $(DESIGN)_eco1
ECO_DIR := build/$(ECO)
ECO_SOURCE_DIR := $(ECO_DIR)/src
ECO_JSON := $(ECO_DIR)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tests/cases/*))
ECO_CONFIG := signoff/$(ECO).toml
RELEASE_DIR := build/$(DESIGN)
RELEASE_JSON := design.json

.PHONY: eco_liberty_report eco_picture eco_check eco_sources eco_synth eco_patch eco_place eco_route eco_repair eco_handoff signoff_eco1 eco_routing_check handoff handoff_release

# PATCHED SOURCES
# The design description of the ECO names the patched copies in place of the frozen files.
# The rules stand only in a make of the release, since the checks on the ECO run in a make of
# its own folder.
ifeq ($(DESIGN_DIR),$(RELEASE_DIR))
eco_sources_INPUTS := $(ECO_PATCHES) $(ECO_SOURCES) $(RELEASE_JSON)

# $(call patched_sources,FOLDER,PATCHES,DESIGN JSON[,CLK_CORE PERIOD]): a copy of the frozen sources
# in FOLDER with PATCHES applied, and a design description that names the copies (and the period).
define patched_sources
	@rm -rf $(1)
	@mkdir -p $(1)
	cp -r rtl model tb tests $(1)/
	@for patch in $(2); do \
	    echo "patch -p1 < $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	prefix = sys.argv[2] + "/"; \
	design = json.load(open(sys.argv[1])); \
	design["files"] = [prefix + path for path in design["files"]]; \
	design["inc"] = [prefix + path for path in design["inc"]]; \
	design["model"] = prefix + design["model"]; \
	design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]; \
	design["bench"]["data"] = [prefix + path for path in design["bench"]["data"]]; \
	clock = [clock for clock in design["clocks"] if clock["port"] == "clk_core"][0]; \
	clock.update({"period_ns": float(sys.argv[4]), "target_ns": float(sys.argv[4])} if len(sys.argv) > 4 else {}); \
	json.dump(design, open(sys.argv[3], "w"), indent=2)' $(RELEASE_JSON) $(1) $(3) $(4)
endef

$(ECO_JSON): $(STAMP_DIR)/eco_sources.sha
	$(call patched_sources,$(ECO_SOURCE_DIR),$(ECO_PATCHES),$@)

eco_sources: $(ECO_JSON)

# SYNTHESIS OF THE PATCHED RTL
# The release's synthesis settings, run on the patched copy into the ECO's own folder.
# The shared views are built by this make alone, so that no second make rewrites them while the
# release reads them.
$(ECO_DIR)/synth.v: $(ECO_JSON) $(VIEW_FILES) $(NPC_PADDING) FORCE
	@$(MAKE) --no-print-directory $(foreach file,$(VIEW_FILES) $(NPC_PADDING),-o $(file)) synth \
	    DESIGN_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_JSON)

eco_synth: $(ECO_DIR)/synth.v

# FUNCTIONAL PATCH
# Registers whose next state differs from the routed netlist of the release, with the cones that
# feed them, as commands for the layout.
eco_patch_INPUTS := scripts/eco_patch.py $(DESIGN_DIR)/6_final.v $(ECO_DIR)/synth.v $(LIB_SLOW) \
                    $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro)_ss.lib)

$(ECO_DIR)/eco_patch.tcl: $(STAMP_DIR)/eco_patch.sha
	@mkdir -p $(ECO_DIR)/reports
	python3 scripts/eco_patch.py --routed $(DESIGN_DIR)/6_final.v --new $(ECO_DIR)/synth.v \
	    --liberty $(LIB_SLOW) $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro)_ss.lib) \
	    --patch $@ --report $(ECO_DIR)/reports/eco_patch.rpt

eco_patch: $(ECO_DIR)/eco_patch.tcl

# PLACEMENT OF THE PATCH
# The release's chain report comes with its database, which stands for it among the inputs.
eco_place_INPUTS := eco/eco1_place.tcl eco/eco1_common.tcl flow/scan.tcl flow/clock.tcl $(FLOW_SETTINGS) $(ECO_DIR)/eco_patch.tcl \
                    $(DESIGN_DIR)/6_final.odb $(SDC_FUNC) $(VIEW_FILES)

$(ECO_DIR)/eco1_place.odb $(ECO_DIR)/reports/scan_chains.txt &: $(STAMP_DIR)/eco_place.sha
	@mkdir -p $(ECO_DIR)/logs
	@echo "eco_place: $(ECO_DIR)/logs/eco1_place.log"
	@ECO_DIR=$(ECO_DIR) ECO_START_DB=$(DESIGN_DIR)/6_final.odb ECO_START_CHAINS=$(DESIGN_DIR)/reports/scan_chains.txt \
	    $(PNR) $(PNR_FLAGS) eco/eco1_place.tcl > $(ECO_DIR)/logs/eco1_place.log 2>&1 \
	    || { tail -n 40 $(ECO_DIR)/logs/eco1_place.log; exit 1; }

eco_place: $(ECO_DIR)/eco1_place.odb

# ROUTING AND ANTENNAS OF THE PATCH
eco_route_INPUTS := eco/eco1_route.tcl eco/eco1_common.tcl $(FLOW_SETTINGS) $(ECO_DIR)/eco1_place.odb $(SDC_FUNC) $(VIEW_FILES)

$(ECO_DIR)/eco1_route.odb: $(STAMP_DIR)/eco_route.sha
	@echo "eco_route: $(ECO_DIR)/logs/eco1_route.log"
	@ECO_DIR=$(ECO_DIR) $(PNR) $(PNR_FLAGS) eco/eco1_route.tcl > $(ECO_DIR)/logs/eco1_route.log 2>&1 \
	    || { tail -n 40 $(ECO_DIR)/logs/eco1_route.log; exit 1; }

eco_route: $(ECO_DIR)/eco1_route.odb

# POST-ROUTE REPAIR, FILL AND GDS OF THE PATCH
# The new nets are read on sign-off's extraction and repaired to 5% under their limits, and the
# final views and the GDS are written.
eco_repair_INPUTS := eco/eco1_repair.tcl eco/eco1_common.tcl flow/extract.tcl flow/stream_gds.py scripts/handoff_gds.py \
                     $(FLOW_SETTINGS) $(ECO_DIR)/eco1_route.odb $(SDC_FUNC) $(VIEW_FILES)

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.gds &: $(STAMP_DIR)/eco_repair.sha
	@echo "eco_repair: $(ECO_DIR)/logs/eco1_repair.log"
	@ECO_DIR=$(ECO_DIR) PYTHON_EXE=$(PYTHON_EXE) $(PNR) $(PNR_FLAGS) eco/eco1_repair.tcl > $(ECO_DIR)/logs/eco1_repair.log 2>&1 \
	    || { tail -n 40 $(ECO_DIR)/logs/eco1_repair.log; exit 1; }

eco_repair: $(ECO_DIR)/6_final.gds

# CHECKS ON THE ECO LAYOUT
# The hand-off views, the sign-off run and the project checks of the ECO run in a make of its own
# folder. Its netlist and layout come from the ECO stages, so that make, and every make it calls,
# is told never to remake them, or the shared views, by the release's rules.
ECO_PRODUCTS := $(addprefix $(ECO_DIR)/,synth.v 6_final.odb 6_final.def 6_final.v 6_final.gds) $(VIEW_FILES) $(NPC_PADDING)
ECO_GUARD := $(foreach file,$(ECO_PRODUCTS),-o $(file))
ECO_PROJECT_CHECKS := $(PROJECT_CHECKS) eco_routing_check eco_liberty_report
ECO_MAKE = $(MAKE) --no-print-directory $(ECO_GUARD) DESIGN_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_JSON) \
           SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_RUN=build/signoff/$(ECO) HANDOFF_GDS=signed STAGE_GUARD="$(ECO_GUARD)" \
           FLOORPLAN_CHECK_DB=$(ECO_DIR)/6_final.odb PROJECT_CHECKS="$(ECO_PROJECT_CHECKS)"

# HAND-OFF
# make eco_handoff builds the set of release 1.1 and make handoff_release that of release 1.0.
eco_handoff: $(ECO_DIR)/6_final.gds
	@$(ECO_MAKE) handoff_views

handoff_release: handoff_views

# The release's timing views come first, since the ECO's checks compare its views with them.
signoff_eco1: $(ECO_DIR)/6_final.gds $(HANDOFF_LIBS) eco_handoff
	@rm -f $(ECO_DIR)/signoff_result.txt
	@$(ECO_MAKE) $(ECO_DIR)/power_sources.toml
	@$(ECO_MAKE) signoff_checks

endif

# ROUTING AGAINST THE START
# Nets whose wiring differs from release 1.0: the changed nets, the neighbours that the router took
# up, and clock nets, of which only the leaves of new registers may change. The supply grid must be
# the same.
ECO_START_DEF ?= build/$(DESIGN)/6_final.def
ECO_STEM ?= eco1

eco_routing_check: $(DESIGN_DIR)/6_final.def $(ECO_START_DEF) scripts/check_eco_routing.py
	@python3 scripts/check_eco_routing.py --start $(ECO_START_DEF) --final $(DESIGN_DIR)/6_final.def \
	    --changed $(DESIGN_DIR)/reports/$(ECO_STEM)_final_changed_nets.txt \
	    --clock-nets $$(awk '/^clock$$/ {clock = 1; next} clock && NF {print $$2}' $(DESIGN_DIR)/reports/$(ECO_STEM)_place.rpt) \
	    --report $(DESIGN_DIR)/reports/$(ECO_STEM)_routing.rpt

# TIMING VIEWS AGAINST THE START
# The Liberty arcs of the ECO's hand-off views against those of release 1.0, corner by corner.
ECO_START_HANDOFF ?= build/$(DESIGN)/handoff

eco_liberty_report: $(HANDOFF_LIBS) scripts/compare_liberty.py
	@for corner in $(HANDOFF_CORNERS); do \
	    python3 scripts/compare_liberty.py --start $(ECO_START_HANDOFF)/$(DESIGN)_$$corner.lib \
	        --final $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib --report $(DESIGN_DIR)/reports/$(ECO_STEM)_liberty_$$corner.rpt \
	        > /dev/null || exit 1; \
	    echo "$$corner: $$(grep '^largest change [-0-9]' $(DESIGN_DIR)/reports/$(ECO_STEM)_liberty_$$corner.rpt)"; \
	done

# One project check on the ECO layout: make eco_check CHECK=skew_check
eco_check:
	@$(ECO_MAKE) $(CHECK)

# PICTURE OF THE PATCH
# The open tool draws the ECO's DEF around the new cells, in um.
ECO_PICTURE_AREA ?= 1560 1100 1860 1580

eco_picture: $(ECO_DIR)/6_final.def eco/eco1_picture.tcl
	ECO_DIR=$(ECO_DIR) PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_OUTPUT=$(ECO_DIR)/reports/eco1_patch.png QT_QPA_PLATFORM=offscreen \
	PICTURE_CELLS="$$(awk '/^cells added/ {cells = 1; next} /^[^ ]/ {cells = 0} cells {print $$1}' $(ECO_DIR)/reports/eco1_place.rpt $(ECO_DIR)/reports/eco1_repair.rpt)" \
	    openroad -no_splash -exit -gui -threads $(THREADS) eco/eco1_picture.tcl > $(ECO_DIR)/logs/eco1_picture.log 2>&1
