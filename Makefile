DESIGN := ranging_channel
THREADS ?= 4

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: all synth views floorplan place cts route finish equivalence handoff signoff signoff_checks signoff_release ci clean FORCE

all: finish

# PATHS
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
DESIGN_DIR := build/$(DESIGN)
VIEWS_DIR := build/views
STAMP_DIR := $(DESIGN_DIR)/stamps
LOG_DIR := $(DESIGN_DIR)/logs
NETLIST := $(DESIGN_DIR)/synth.v
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

# SPEED GRADE SETTINGS
# The clk_core period, the skew schedule and the pin plan are settings of the shared flow. A speed
# grade's make sets them (grade.mk); a release keeps these defaults and places its own pins.
CLK_CORE_PERIOD_NS ?= 12.0
SKEW_SCHEDULE ?= flow/skew_schedule.tcl
PIN_PLAN ?=
CAPTURE_BALANCE ?= 0
EARLY_GROUPS ?=
CLOCK_SLEW_TARGET ?=
CLOCK_TRIM_SLEW ?=
# Stepping B0's base additions (b0.mk): spare clusters in placement, decap before global routing,
# and the band's global placement density.
SPARES ?= 0
DECAP ?= 0
# Stepping B1's decap top-up on the closed layout (flow/topup.tcl).
DECAP_TOPUP ?= 0
PLACE_DENSITY ?=
CLOSURE_EXTRA_STEPS ?=
# Stepping B1 lets the routed tree's trim take out a leaf buffer in front of a late clock gate.
CLOCK_TRIM_BYPASS ?=
# Repeaters on the routed clock nets whose pins come near the clock-path transition limit.
CLOCK_PATH_REPAIR ?=
# The macro arrangement, outline and pin regions of the level (flow/arrangement_*.tcl).
MACRO_ARRANGEMENT ?= flow/arrangement_release.tcl

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SC_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
LIB_SLOW := $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TYPICAL := $(SC_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FAST := $(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*

export DESIGN_DIR NETLIST SDC_FUNC SDC_SHIFT VIEWS_DIR THREADS PLATFORM_DIR TECH_LEF SC_LEF \
       LIB_SLOW LIB_TYPICAL LIB_FAST STAMP_DIR CLK_CORE_PERIOD_NS SKEW_SCHEDULE PIN_PLAN CAPTURE_BALANCE EARLY_GROUPS CLOCK_SLEW_TARGET CLOCK_TRIM_SLEW \
       MACRO_ARRANGEMENT SPARES DECAP PLACE_DENSITY CLOSURE_EXTRA_STEPS CLOCK_TRIM_BYPASS SPARE_FREE_BINS CLOCK_PATH_REPAIR

include tools/tools.mk

# CONTENT STAMPS
# A stage depends on the stamp of its inputs, never on their dates. The stamp is rewritten
# only when the hash of the input files or of the stage's settings changes, so a checkout
# that touches files without changing them redoes nothing.
FORCE:

$(STAMP_DIR)/%.sha: $$($$*_INPUTS) FORCE
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(sort $($*_INPUTS)) /dev/null; echo '$($*_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$*: inputs changed"; fi

define run_stage
	@mkdir -p $(LOG_DIR) $(DESIGN_DIR)/reports
	@echo "$(1): $(LOG_DIR)/$(1).log"
	@$(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || { tail -n 40 $(LOG_DIR)/$(1).log; exit 1; }
endef

# SRAM VIEWS
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
VIEW_FILES := $(foreach macro,$(SRAM_MACROS),\
                $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(macro)_$(corner).lib $(VIEWS_DIR)/$(macro)_$(corner)_flow.lib)\
                $(VIEWS_DIR)/$(macro).lef)
views_INPUTS := scripts/sram_views.tcl \
                $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_TT_1p8V_25C.lib $(SRAM_DIR)/lef/$(macro).lef)

$(VIEW_FILES) &: $(STAMP_DIR)/views.sha
	tclsh scripts/sram_views.tcl $(VIEWS_DIR)


# NPC ABUTMENT
# Masters padded against the npc.2 spacing rule, found from the kit's cell layouts.
PYTHON_EXE ?= /opt/eda/bin/python3
NPC_PADDING := $(VIEWS_DIR)/npc_padding.tcl
npc_INPUTS := scripts/npc_abutment.py $(SC_DIR)/gds/sky130_fd_sc_hd.gds $(SC_DIR)/lef/sky130_fd_sc_hd.lef

$(NPC_PADDING): $(STAMP_DIR)/npc.sha
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON_EXE) scripts/npc_abutment.py --gds $(SC_DIR)/gds/sky130_fd_sc_hd.gds \
	    --lef $(SC_DIR)/lef/sky130_fd_sc_hd.lef --report $(VIEWS_DIR)/npc_abutment.rpt --output $@

views: $(VIEW_FILES) $(NPC_PADDING)

# SYNTHESIS
DESIGN_JSON ?= design.json
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(call json_list,files))
RTL_INCLUDES := $(if $(wildcard $(DESIGN_JSON)),$(call json_list,inc))

synth_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FUNC) $(LIB_SLOW) $(TECH_LEF) $(SC_LEF) \
                $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro)_ss_flow.lib $(VIEWS_DIR)/$(macro).lef)
synth_SETTINGS := $(SYNTH_VERSION) $(DONT_USE_CELLS) $(CLK_CORE_PERIOD_NS)

$(NETLIST): $(STAMP_DIR)/synth.sha
	@mkdir -p $(LOG_DIR) $(DESIGN_DIR)/reports
	@echo "synth: $(LOG_DIR)/synth.log"
	@rm -rf $(DESIGN_DIR)/synth_stages
	@start=$$(date +%s); \
	DESIGN_TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	SRAM_LIBS="$(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro)_ss_flow.lib)" \
	SRAM_LEFS="$(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" SIGNOFF_SDC_DIR=/opt/signoff STAGES_DIR=$(DESIGN_DIR)/synth_stages \
	$(SYNTH_CMD) > $(LOG_DIR)/synth.log 2>&1 || { tail -n 40 $(LOG_DIR)/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s"; head -n 2 $(DESIGN_DIR)/reports/synth_modules.txt

synth: $(NETLIST)

# LAYOUT
# flow/flow.mk holds the stage rules: the inputs of each stage and the rule that runs it.
include flow/flow.mk

floorplan: $(DESIGN_DIR)/2_floorplan.odb
place: $(DESIGN_DIR)/3_place.odb
cts: $(DESIGN_DIR)/4_cts.odb
route: $(DESIGN_DIR)/5_route.odb
finish: $(DESIGN_DIR)/6_final.gds

# EQUIVALENCE
# The netlist of the last stage built, unless EQ_STAGE names one (synth, 3_place .. 6_final).
EQ_STAGES := synth 3_place 4_cts 5_route 6_final
EQ_STAGE ?= $(or $(lastword $(foreach stage,$(EQ_STAGES),$(if $(wildcard $(DESIGN_DIR)/$(stage).v),$(stage)))),synth)
EQ_DIR := $(DESIGN_DIR)/equivalence
equivalence_$(EQ_STAGE)_INPUTS := $(DESIGN_DIR)/$(EQ_STAGE).v $(NETLIST) $(DESIGN_JSON) $(RTL_FILES) $(EQUIV_SCRIPT) $(LIB_SLOW) \
                  $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro)_ss.lib)
equivalence_$(EQ_STAGE)_SETTINGS := $(EQUIV_VERSION)

$(EQ_DIR)/$(EQ_STAGE).pass: $(STAMP_DIR)/equivalence_$(EQ_STAGE).sha
	@mkdir -p $(EQ_DIR)
	@echo "equivalence: $(EQ_STAGE).v against the RTL"
	@DESIGN_TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	CELL_LIBS="$(LIB_SLOW)" SRAM_LIBS="$(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro)_ss.lib)" \
	CANDIDATE=$(DESIGN_DIR)/$(EQ_STAGE).v STAGES_DIR=$(DESIGN_DIR)/synth_stages WORK_DIR=$(EQ_DIR)/$(EQ_STAGE) \
	$(EQUIV_CMD)
	@touch $@

equivalence: $(EQ_DIR)/$(EQ_STAGE).pass

# HANDOFF
# handoff.mk builds the views for chip integration from the final layout.
include handoff.mk

# SIGN-OFF
# make signoff rebuilds release 1.0, its ECOs of releases 1.1 and 1.2, the 100 MHz grade of
# release 2.0, the compact derivative of release 3.0, its stepping B0 of release 3.1 and stepping B1
# of release 3.3, and runs each sign-off configuration and the project checks on each layout. With
# -j 2 two sign-off runs go side by side, the compact, B0 and B1 first, since each of them waits
# for the one before.
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
STAGE_GUARD ?=

# The IR feed points lie at the ends of the met5 straps of the final layout.
$(DESIGN_DIR)/power_sources.toml: $(DESIGN_DIR)/6_final.def scripts/power_sources.py
	python3 scripts/power_sources.py $< $@

# The sign-off command, then the project's own checks of what it does not measure, on the layout
# of DESIGN_DIR. Every check runs even after a miss, and the result of each level is written to its
# folder. SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv after a change that
# moves them.
PROJECT_CHECKS ?= skew_check macro_input_check hold_buffer_check scan_check xcheck overflow_check floorplan_check \
                  lanes_check probe_check handoff_sdc_check handoff_abstract_check critical_paths clock_slew_check
SIGNOFF_RESULT = $(DESIGN_DIR)/signoff_result.txt

# The result names the verdict, since an OPEN run (every miss on the pending list) exits 0.
signoff_checks:
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(DESIGN_DIR)/signoff_run.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed signoff"; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(DESIGN_DIR)/signoff_run.log | tail -n 1); \
	for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $(STAGE_GUARD) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(SIGNOFF_CONFIG): $${verdict:-no verdict}, failed:$$failed" > $(SIGNOFF_RESULT); \
	else echo "$(SIGNOFF_CONFIG): $$verdict, project checks passed" > $(SIGNOFF_RESULT); fi; \
	cat $(SIGNOFF_RESULT)

signoff_release: finish views handoff_views $(DESIGN_DIR)/power_sources.toml
	@rm -f $(SIGNOFF_RESULT)
	@$(MAKE) --no-print-directory signoff_checks

SIGNOFF_RESULTS = $(SIGNOFF_RESULT) $(ECO_DIR)/signoff_result.txt $(ECO2_DIR)/signoff_result.txt \
                  $(GRADE_DIR)/signoff_result.txt $(COMPACT_DIR)/signoff_result.txt $(B0_DIR)/signoff_result.txt \
                  $(B1_DIR)/signoff_result.txt

signoff: signoff_compact signoff_b0 signoff_b1 signoff_release signoff_eco1 signoff_eco2 signoff_grade
	@cat $(SIGNOFF_RESULTS)
	@! grep -q 'failed:' $(SIGNOFF_RESULTS)

# CI
# Checks of the sources of release 1.0 and of the patched sources of release 1.1, which release 1.2
# shares (its lock and design checks run too), the flow through global placement, equivalence of
# its netlist, the early sign-off on the placed design, the floorplan and scan targets, and the scan
# shift and capture checks on the placed netlist. For the 100 MHz grade: its lock, design and bench
# checks, the lock edge mutants, and its flow through global placement with equivalence and the
# early sign-off. For the compact derivative: its lock and design checks, its flow through global
# placement with the floorplan check, equivalence and the early sign-off, and the floorplan faults.
# For stepping B0: its lock and design checks, its flow through placement with the spares, the
# floorplan and spare checks, the spare faults, the capture check on a spare map that leaves a
# chained spare out, equivalence of the placed netlist and the early sign-off. For stepping B1: its
# lock, design and bench checks, the five control cases alone on release 3.2's RTL, each of which
# must fail, and on B1's at 48 and 16 lanes, plain and with the RTL probes, the reset-settings case
# on B0's RTL, which must fail, the RTL probe of the core's loop settings on its mutant, and its
# flow through placement with the floorplan and spare checks, equivalence and the early sign-off;
# the model's full period runs in model_check.
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage

ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j $(THREADS) --out build/signoff/ci_sources
	$(MAKE) eco_sources
	signoff run $(ECO_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j $(THREADS) --out build/signoff/ci_eco1_sources
	signoff run $(ECO2_CONFIG) --only lock,design -j $(THREADS) --out build/signoff/ci_eco2_sources
	$(MAKE) model_check
	$(MAKE) lanes_check
	$(MAKE) probe_check
	$(MAKE) place
	$(MAKE) equivalence EQ_STAGE=3_place
	signoff run $(SIGNOFF_CONFIG) --early $(DESIGN_DIR)/3_place.def --out build/signoff/ci_early
	$(MAKE) floorplan_check
	$(MAKE) scan_check SCAN_STAGE=3_place
	$(MAKE) capture_check CAPTURE_STAGE=3_place CAPTURE_PATTERNS=2
	$(MAKE) xcheck XCHECK_STAGE=3_place
	$(MAKE) grade_sources
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/ci_grade_sources
	$(MAKE) grade_check CHECK=lock_edge_mutants
	$(MAKE) grade_place
	$(MAKE) grade_check CHECK=equivalence EQ_STAGE=3_place
	signoff run $(GRADE_CONFIG) --early $(GRADE_DIR)/3_place.def --out build/signoff/ci_grade_early
	$(MAKE) compact_sources
	signoff run $(COMPACT_CONFIG) --only lock,design -j $(THREADS) --out build/signoff/ci_compact_sources
	$(MAKE) compact_place
	$(MAKE) compact_check CHECK=floorplan_check
	$(MAKE) compact_check CHECK=equivalence EQ_STAGE=3_place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_DIR)/3_place.def --out build/signoff/ci_compact_early
	$(MAKE) compact_floorplan_faults
	$(MAKE) b0_sources
	signoff run $(B0_CONFIG) --only lock,design -j $(THREADS) --out build/signoff/ci_b0_sources
	$(MAKE) b0_place
	$(MAKE) b0_check CHECK=floorplan_check
	$(MAKE) b0_check CHECK=spare_check SPARE_CHECK_DB=$(B0_DIR)/3_place.odb
	$(MAKE) b0_check CHECK=spare_faults SPARE_FAULT_DB=$(B0_DIR)/3_place.odb
	$(MAKE) b0_check CHECK=capture_spare_fault CAPTURE_STAGE=3_place CAPTURE_PATTERNS=2
	$(MAKE) b0_check CHECK=equivalence EQ_STAGE=3_place
	signoff run $(B0_CONFIG) --early $(B0_DIR)/3_place.def --out build/signoff/ci_b0_early
	$(MAKE) b1_sources
	signoff run $(B1_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/ci_b1_sources
	$(MAKE) b1_before_sources
	$(MAKE) b1_fix_faults
	$(MAKE) b1_fix_cases
	$(MAKE) b1_case_fault
	$(MAKE) b1_loop_config_fault
	$(MAKE) b1_place
	$(MAKE) b1_check CHECK=floorplan_check
	$(MAKE) b1_check CHECK=spare_check SPARE_CHECK_DB=$(B1_DIR)/3_place.odb
	$(MAKE) b1_check CHECK=equivalence EQ_STAGE=3_place
	signoff run $(B1_CONFIG) --early $(B1_DIR)/3_place.def --out build/signoff/ci_b1_early

# PROJECT CHECKS
include checks.mk
include capture.mk
include eco.mk
include eco2.mk
include grade.mk
include compact.mk
include b0.mk
include b1.mk
include b1_bench.mk
include b1_fixes_bench.mk
include spares.mk
include decap.mk
include bench.mk

clean:
	rm -rf $(DESIGN_DIR) $(VIEWS_DIR)
