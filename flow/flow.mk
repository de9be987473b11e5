# SHARED SETTINGS
# An arrangement file may read another (the compact's trial reads the compact's).
ARRANGEMENT_FILES = $(MACRO_ARRANGEMENT) $(shell sed -n 's|^source .*\(arrangement_[a-z_]*\.tcl\).*|flow/\1|p' $(MACRO_ARRANGEMENT))
FLOW_SETTINGS = flow/setup.tcl $(ARRANGEMENT_FILES) $(SKEW_SCHEDULE) $(NPC_PADDING)
FLOW_SWITCHES = $(CLK_CORE_PERIOD_NS) $(CAPTURE_BALANCE) $(EARLY_GROUPS) $(CLOCK_SLEW_TARGET) $(CLOCK_TRIM_SLEW) $(SPARES) $(DECAP) $(PLACE_DENSITY)

# FLOORPLAN
floorplan_INPUTS = flow/floorplan.tcl $(FLOW_SETTINGS) flow/scan.tcl $(NETLIST) $(SDC_FUNC) $(VIEW_FILES) $(PIN_PLAN)
floorplan_SETTINGS = $(FLOW_SWITCHES)

$(DESIGN_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	$(call run_stage,floorplan)

# PLACEMENT
place_INPUTS = flow/place.tcl flow/spares.tcl $(FLOW_SETTINGS) flow/scan.tcl $(DESIGN_DIR)/2_floorplan.odb $(SDC_FUNC) $(VIEW_FILES)
place_SETTINGS = $(FLOW_SWITCHES)$(if $(SPARE_FREE_BINS), $(SPARE_FREE_BINS))

$(DESIGN_DIR)/3_place.odb $(DESIGN_DIR)/3_place.def $(DESIGN_DIR)/3_place.v &: $(STAMP_DIR)/place.sha
	$(call run_stage,place)

# CLOCK TREE
cts_INPUTS = flow/cts.tcl flow/clock.tcl $(FLOW_SETTINGS) $(DESIGN_DIR)/3_place.odb $(SDC_FUNC) $(VIEW_FILES) \
             $(if $(filter 1,$(CAPTURE_BALANCE)),flow/capture_balance.tcl scripts/handoff_clock.tcl $(SDC_CAPTURE))
cts_SETTINGS = $(FLOW_SWITCHES)

$(DESIGN_DIR)/4_cts.odb $(DESIGN_DIR)/4_cts.v &: $(STAMP_DIR)/cts.sha
	$(call run_stage,cts)
	$(if $(filter 1,$(CAPTURE_BALANCE)),$(call run_stage,capture_balance))
	$(if $(filter 1,$(CAPTURE_BALANCE)),@CAPTURE_BALANCE_CORNER=ss $(PNR) $(PNR_FLAGS) flow/capture_balance.tcl \
	    > $(LOG_DIR)/capture_balance_ss.log 2>&1 || { tail -n 40 $(LOG_DIR)/capture_balance_ss.log; exit 1; })

# ROUTING
route_INPUTS = flow/route.tcl flow/decap.tcl $(FLOW_SETTINGS) $(DESIGN_DIR)/4_cts.odb $(SDC_FUNC) $(VIEW_FILES)
route_SETTINGS = $(FLOW_SWITCHES)

$(DESIGN_DIR)/5_route.odb $(DESIGN_DIR)/5_route.v &: $(STAMP_DIR)/route.sha
	$(call run_stage,route)

# OVERFLOW BY REGION
# The global route's congested gcells after the repair, summed over each macro channel with its mouths.
.PHONY: congestion_regions
congestion_regions: $(DESIGN_DIR)/5_route.odb scripts/report_congestion_regions.py
	python3 scripts/report_congestion_regions.py $(DESIGN_DIR)/3_place.def \
	    $(DESIGN_DIR)/reports/5_global_route_congestion.rpt $(DESIGN_DIR)/reports/5_global_route_regions.txt

# FLOORPLAN CHECK
.PHONY: floorplan_check picture
FLOORPLAN_CHECK_DB ?= $(DESIGN_DIR)/3_place.odb

floorplan_check: $(FLOORPLAN_CHECK_DB)
	$(PNR) $(PNR_FLAGS) -db $(FLOORPLAN_CHECK_DB) scripts/check_floorplan.tcl

# PICTURES
# The open tool draws the placed DEF, since the pictures need its viewer.
PICTURE_STAGE ?= 3_place

$(DESIGN_DIR)/reports/$(PICTURE_STAGE).png: $(DESIGN_DIR)/$(PICTURE_STAGE).def flow/picture.tcl
	@mkdir -p $(LOG_DIR)
	PICTURE_STAGE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

picture: $(DESIGN_DIR)/reports/$(PICTURE_STAGE).png

# SKEW TRIM ON THE ROUTED TREE
eco_INPUTS = flow/eco.tcl flow/routed.tcl flow/clock.tcl flow/extract.tcl $(FLOW_SETTINGS) $(DESIGN_DIR)/5_route.odb $(SDC_FUNC) $(VIEW_FILES) \
             $(if $(filter 1,$(CLOCK_PATH_REPAIR)),scripts/check_clock_slew.tcl $(SDC_SHIFT) $(SDC_CAPTURE))
eco_SETTINGS = $(FLOW_SWITCHES) $(CLOCK_TRIM_BYPASS)$(if $(CLOCK_PATH_REPAIR), $(CLOCK_PATH_REPAIR))

$(DESIGN_DIR)/5_eco.odb $(DESIGN_DIR)/5_eco.v &: $(STAMP_DIR)/eco.sha
	$(call run_stage,eco)

# CLOSURE
# Where the trees are balanced in scan mode (the grade), the last misses are repaired on the routed
# layout with sign-off's extraction: slew at ss in func, then capture hold at ff, tt and ss, each
# corner a session.
closure_INPUTS = flow/closure.tcl flow/routed.tcl flow/extract.tcl scripts/final_timing.tcl $(FLOW_SETTINGS) $(DESIGN_DIR)/5_eco.odb \
                 $(SDC_FUNC) $(SDC_CAPTURE) $(VIEW_FILES)
closure_SETTINGS = $(FLOW_SWITCHES) $(CLOSURE_EXTRA_STEPS)

$(DESIGN_DIR)/5_closure.odb $(DESIGN_DIR)/5_closure.v &: $(STAMP_DIR)/closure.sha
	@for step in slew capture_ff capture_tt capture_ss $(CLOSURE_EXTRA_STEPS); do \
	  echo "closure $$step: $(LOG_DIR)/closure_$$step.log"; \
	  CLOSURE_STEP=$$step $(PNR) $(PNR_FLAGS) flow/closure.tcl > $(LOG_DIR)/closure_$$step.log 2>&1 \
	    || { tail -n 40 $(LOG_DIR)/closure_$$step.log; exit 1; }; \
	done

# DECAP TOP-UP
# Where a level asks for it (DECAP_TOPUP=1), decap takes free sites of the closed layout in the
# windows of the decap check that hold too little against the open timer's switching.
TOPUP_INPUT_DB = $(if $(filter 1,$(CAPTURE_BALANCE)),5_closure,5_eco)
export TOPUP_INPUT_DB
topup_INPUTS = flow/topup.tcl flow/decap.tcl flow/routed.tcl flow/extract.tcl $(FLOW_SETTINGS) $(DESIGN_DIR)/$(TOPUP_INPUT_DB).odb \
               $(SDC_FUNC) $(VIEW_FILES)
topup_SETTINGS = $(FLOW_SWITCHES) $(TOPUP_INPUT_DB)

$(DESIGN_DIR)/5_topup.odb $(DESIGN_DIR)/5_topup.v &: $(STAMP_DIR)/topup.sha
	$(call run_stage,topup)

# FINISH
FINISH_DB = $(if $(filter 1,$(DECAP_TOPUP)),5_topup,$(TOPUP_INPUT_DB))
export FINISH_DB
finish_INPUTS = flow/finish.tcl flow/stream_gds.py flow/extract.tcl scripts/final_timing.tcl $(FLOW_SETTINGS) $(DESIGN_DIR)/$(FINISH_DB).odb $(SDC_FUNC) $(VIEW_FILES)
finish_SETTINGS = $(FLOW_SWITCHES)

$(DESIGN_DIR)/6_final.odb $(DESIGN_DIR)/6_final.def $(DESIGN_DIR)/6_final.gds $(DESIGN_DIR)/6_final.v &: $(STAMP_DIR)/finish.sha
	$(call run_stage,finish)

# SCHEDULE AND HOLD BUFFER CHECKS
# The skew check times the routed tree with the parasitics of the hand-off views, one corner a session.
.PHONY: skew_check hold_buffer_check
SKEW_CHECK_DB ?= $(DESIGN_DIR)/6_final.odb
SKEW_CHECK_SPEF ?= $(DESIGN_DIR)/handoff/$(DESIGN)_CORNER.spef
SKEW_CHECK_OUT ?= $(DESIGN_DIR)/handoff

skew_check: $(SKEW_CHECK_DB) $(subst CORNER,ss,$(SKEW_CHECK_SPEF)) $(subst CORNER,ff,$(SKEW_CHECK_SPEF)) \
            $(SKEW_SCHEDULE) scripts/check_skew.tcl
	@mkdir -p $(SKEW_CHECK_OUT)
	@failed=0; for corner in ss ff; do \
	  SKEW_CORNER=$$corner SKEW_DB=$(SKEW_CHECK_DB) SKEW_SPEF=$(subst CORNER,$$corner,$(SKEW_CHECK_SPEF)) \
	  SKEW_REPORT=$(SKEW_CHECK_OUT)/$(DESIGN)_skew_check_$$corner.txt \
	  SKEW_SCHEDULE_OUT=$(SKEW_CHECK_OUT)/$(DESIGN)_skew_schedule.txt \
	    $(PNR) $(PNR_FLAGS) scripts/check_skew.tcl > $(LOG_DIR)/skew_check_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL)|skew check' $(LOG_DIR)/skew_check_$$corner.log; \
	done; exit $$failed

# MACRO INPUT TRANSITIONS
.PHONY: macro_input_check
macro_input_check: $(SKEW_CHECK_DB) $(subst CORNER,ss,$(SKEW_CHECK_SPEF)) scripts/check_macro_inputs.tcl
	@MACRO_DB=$(SKEW_CHECK_DB) MACRO_SPEF=$(subst CORNER,ss,$(SKEW_CHECK_SPEF)) \
	  $(PNR) $(PNR_FLAGS) scripts/check_macro_inputs.tcl > $(LOG_DIR)/macro_input_check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|macro input check' $(LOG_DIR)/macro_input_check.log; exit $$status

# CLOCK-PATH TRANSITIONS
# Every clock network pin against the constraints' clock-path transition limit at ss, in each mode
# of the level, since the sign-off command's limit check leaves that limit out.
.PHONY: clock_slew_check
clock_slew_sdc = $(if $(filter func,$(1)),$(SDC_FUNC),$(if $(filter shift,$(1)),$(SDC_SHIFT),$(SDC_CAPTURE)))
CLOCK_SLEW_MODES = $(foreach mode,$(HANDOFF_MODES),$(mode):$(call clock_slew_sdc,$(mode)))

clock_slew_check: $(SKEW_CHECK_DB:.odb=.def) $(subst CORNER,ss,$(SKEW_CHECK_SPEF)) scripts/check_clock_slew.tcl
	@failed=0; for entry in $(CLOCK_SLEW_MODES); do \
	  mode=$${entry%%:*}; \
	  CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_SDC=$${entry#*:} CLOCK_SLEW_DEF=$(SKEW_CHECK_DB:.odb=.def) \
	  CLOCK_SLEW_SPEF=$(subst CORNER,ss,$(SKEW_CHECK_SPEF)) \
	    openroad -no_splash -exit -threads $(THREADS) scripts/check_clock_slew.tcl > $(LOG_DIR)/clock_slew_check_$$mode.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL)|^clock (pins|slew check)' $(LOG_DIR)/clock_slew_check_$$mode.log | head -n 12; \
	done; exit $$failed

# CRITICAL PATHS
# The worst setup paths at ss and hold paths at ff in each mode, with their skew groups.
.PHONY: critical_paths
# The report runs in the open timer, as sign-off does: the router's timer gives a port path that
# counts from a reference register no reconvergence credit, and read capture hold 25 ps short.
critical_paths: $(SKEW_CHECK_DB:.odb=.def) $(subst CORNER,ss,$(SKEW_CHECK_SPEF)) $(subst CORNER,ff,$(SKEW_CHECK_SPEF)) \
                scripts/report_critical_paths.tcl
	@failed=0; for mode in $(HANDOFF_MODES); do for corner in ss ff; do \
	  PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_DB=$(SKEW_CHECK_DB:.odb=.def) PATHS_SPEF=$(subst CORNER,$$corner,$(SKEW_CHECK_SPEF)) \
	  PATHS_SDC=constraints/$$mode.sdc PATHS_REPORT=$(DESIGN_DIR)/reports/paths_$${mode}_$$corner.txt \
	    openroad -no_splash -exit -threads $(THREADS) scripts/report_critical_paths.tcl > $(LOG_DIR)/paths_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -h 'FAIL' $(LOG_DIR)/paths_$${mode}_$$corner.log; \
	done; done; exit $$failed

hold_buffer_check: $(DESIGN_DIR)/6_final.odb scripts/check_hold_buffers.tcl
	@HOLD_DB=$(DESIGN_DIR)/6_final.odb $(PNR) $(PNR_FLAGS) scripts/check_hold_buffers.tcl \
	  > $(LOG_DIR)/hold_buffer_check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(LOG_DIR)/hold_buffer_check.log; exit $$status
