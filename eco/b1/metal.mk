# COMPACT STEPPING B1, RELEASE 3.2
# B0's base with new reset values of DLL_CFG and LOCK_CFG and ID version 2, changed in metal only:
# an ECO on B0's routed database that rewires spare cells on met1 to met3 and their vias. The
# sources are B0's with the patches in eco/b1 applied on top. The Makefile does not include this
# file. It runs at commit 37a547d, where it is b1.mk.
B1 := $(DESIGN)_compact_b1
B1_DIR ?= build/$(B1)
B1_SOURCE_DIR = $(B1_DIR)/src
B1_JSON = $(B1_DIR)/design.json
B1_CONFIG := signoff/$(B1).toml
B1_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/b1/*.patch))
B1_RELEASED := eco/b1/b0_release.txt
B1_START_DIR ?= $(B0_DIR)
B1_FUNCTIONAL_DIR = $(B1_DIR)/functional

.PHONY: b1_frozen b1_sources b1_synth b1_digests b1_edit b1_route b1_finish b1_handoff signoff_b1 b1_check b1_release_digests \
        b1_digest_fault b1_mask_list b1_mask_list_fault b1_lef_check b1_scan_hold port_trace b1_picture

ifeq ($(DESIGN_DIR),$(RELEASE_DIR))

# PATCHED SOURCES
b1_sources_INPUTS := $(B1_PATCHES) $(ECO_SOURCES) $(RELEASE_JSON)

$(B1_JSON): $(STAMP_DIR)/b1_sources.sha
	$(call patched_sources,$(B1_SOURCE_DIR),$(B1_PATCHES),$@)

b1_sources: $(B1_JSON)

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence compares B1's layout with this netlist. The RTL states the fifteen
# registers as the silicon stores them (eco/b1/stored.patch).
$(B1_DIR)/synth.v: $(B1_JSON) $(VIEW_FILES) $(NPC_PADDING) FORCE
	@$(MAKE) --no-print-directory $(foreach file,$(VIEW_FILES) $(NPC_PADDING),-o $(file)) synth \
	    DESIGN_DIR=$(B1_DIR) DESIGN_JSON=$(B1_JSON)

b1_synth: $(B1_DIR)/synth.v

# FUNCTIONAL REFERENCE
# The same sources without the stored statement, synthesized for the capture check, which then
# takes the inverted registers from the ECO's record.
B1_FUNCTIONAL_PATCHES := $(filter-out eco/b1/stored.patch,$(B1_PATCHES))
b1_functional_INPUTS := $(B1_FUNCTIONAL_PATCHES) $(ECO_SOURCES) $(RELEASE_JSON)

$(B1_FUNCTIONAL_DIR)/design.json: $(STAMP_DIR)/b1_functional.sha
	$(call patched_sources,$(B1_FUNCTIONAL_DIR)/src,$(B1_FUNCTIONAL_PATCHES),$@)

$(B1_FUNCTIONAL_DIR)/synth.v: $(B1_FUNCTIONAL_DIR)/design.json $(VIEW_FILES) $(NPC_PADDING) FORCE
	@$(MAKE) --no-print-directory $(foreach file,$(VIEW_FILES) $(NPC_PADDING),-o $(file)) synth \
	    DESIGN_DIR=$(B1_FUNCTIONAL_DIR) DESIGN_JSON=$(B1_FUNCTIONAL_DIR)/design.json

# RELEASED B0
# The ECO starts only from the B0 that was released: its final DEF, hand-off GDS and each GDS
# layer must match the digests of run 16 (eco/b1/b0_release.txt, written by b1_release_digests).
b1_digests_INPUTS := scripts/gds_layer_digests.py $(B1_RELEASED) $(B1_START_DIR)/6_final.def \
                     $(B1_START_DIR)/handoff/$(DESIGN).gds
b1_digests_SETTINGS := $(B1_START_DIR)

$(B1_DIR)/reports/b0_digests.txt: $(STAMP_DIR)/b1_digests.sha
	@mkdir -p $(@D)
	$(call layer_digests,$(B1_START_DIR)/handoff/$(DESIGN).gds,--file final_def=$(B1_START_DIR)/6_final.def \
	    --file handoff_gds=$(B1_START_DIR)/handoff/$(DESIGN).gds --against $(B1_RELEASED) --report $@.new) \
	    || { echo "B1: $(B1_START_DIR) is not the released B0"; exit 1; }
	@mv $@.new $@

b1_digests: $(B1_DIR)/reports/b0_digests.txt

# EDIT
# Fifteen registers stored inverted and ID bits 8 and 9, from B0's spares (eco/b1_edit.tcl).
b1_edit_INPUTS := eco/b1_edit.tcl eco/eco1_common.tcl $(FLOW_SETTINGS) $(B1_DIR)/reports/b0_digests.txt \
                  $(B1_START_DIR)/6_final.odb $(B1_START_DIR)/handoff/$(DESIGN)_spare_map.tsv

$(B1_DIR)/b1_edit.odb $(B1_DIR)/b1_edit.def $(B1_DIR)/b1_dont_touch.txt $(B1_DIR)/reports/b1_changed_nets.txt \
$(B1_DIR)/reports/b1_spares.tsv $(B1_DIR)/reports/b1_inverted_flops.txt &: $(STAMP_DIR)/b1_edit.sha
	@mkdir -p $(B1_DIR)/logs $(B1_DIR)/reports
	@echo "b1_edit: $(B1_DIR)/logs/b1_edit.log"
	@ECO_DIR=$(B1_DIR) B1_START_DB=$(B1_START_DIR)/6_final.odb B1_SPARE_MAP=$(B1_START_DIR)/handoff/$(DESIGN)_spare_map.tsv \
	    $(PNR) $(PNR_FLAGS) eco/b1_edit.tcl > $(B1_DIR)/logs/b1_edit.log 2>&1 || { tail -n 40 $(B1_DIR)/logs/b1_edit.log; exit 1; }
	@grep '^ECO:' $(B1_DIR)/logs/b1_edit.log | tail -n 3

b1_edit: $(B1_DIR)/b1_edit.odb

# ROUTE
# The changed nets are routed on met1 to met3 in a scratch session that holds every other wire,
# and spliced into the edited DEF.
b1_route_INPUTS := eco/b1_route.tcl scripts/splice_def_nets.py $(FLOW_SETTINGS) $(B1_DIR)/b1_edit.def \
                   $(B1_DIR)/reports/b1_changed_nets.txt $(TECH_LEF) $(SC_LEF) $(VIEW_FILES)

$(B1_DIR)/b1_route.def: $(STAMP_DIR)/b1_route.sha
	@echo "b1_route: $(B1_DIR)/logs/b1_route.log"
	@ECO_DIR=$(B1_DIR) $(PNR) $(PNR_FLAGS) eco/b1_route.tcl > $(B1_DIR)/logs/b1_route.log 2>&1 \
	    || { tail -n 40 $(B1_DIR)/logs/b1_route.log; exit 1; }
	@grep -E '^ECO:|^Total wire length' $(B1_DIR)/logs/b1_route.log
	python3 scripts/splice_def_nets.py --base $(B1_DIR)/b1_edit.def --routed $(B1_DIR)/b1_route_scratch.def \
	    --nets $(B1_DIR)/reports/b1_changed_nets.txt --output $@

b1_route: $(B1_DIR)/b1_route.def

# FINAL LAYOUT AND GDS
b1_final_INPUTS := eco/b1_final.tcl eco/eco1_common.tcl flow/extract.tcl flow/stream_gds.py scripts/handoff_gds.py \
                   $(FLOW_SETTINGS) $(SDC_FUNC) $(B1_DIR)/b1_route.def $(B1_DIR)/b1_dont_touch.txt $(VIEW_FILES)

$(B1_DIR)/6_final.odb $(B1_DIR)/6_final.def $(B1_DIR)/6_final.v $(B1_DIR)/6_final.gds &: $(STAMP_DIR)/b1_final.sha
	@echo "b1_final: $(B1_DIR)/logs/b1_final.log"
	@ECO_DIR=$(B1_DIR) PYTHON_EXE=$(PYTHON_EXE) $(PNR) $(PNR_FLAGS) eco/b1_final.tcl > $(B1_DIR)/logs/b1_final.log 2>&1 \
	    || { tail -n 40 $(B1_DIR)/logs/b1_final.log; exit 1; }

b1_finish: $(B1_DIR)/6_final.gds

# NETS OF THE ECO
# The frozen check excepts exactly the nets that the ECO changed. The list is committed as
# signoff/$(B1).frozen.toml (make b1_frozen), and sign-off compares it with this rebuild.
$(B1_DIR)/frozen_except.toml: $(B1_DIR)/reports/b1_changed_nets.txt
	@{ echo "# Generated by make b1_frozen from the nets that the ECO changed; do not edit."; \
	   echo "[frozen]"; echo "except = ["; sed "s/.*/    '&',/" $<; echo "]"; } > $@

b1_frozen: $(B1_DIR)/frozen_except.toml
	cp $< signoff/$(B1).frozen.toml

# B0's chains are B1's.
$(B1_DIR)/reports/scan_chains.txt: $(B1_START_DIR)/reports/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

B1_LAYOUT := $(addprefix $(B1_DIR)/,6_final.gds synth.v functional/synth.v frozen_except.toml reports/scan_chains.txt \
             reports/b1_spares.tsv reports/b1_inverted_flops.txt)

# CHECKS ON B1
# In a make of B1's folder, which is told never to remake its layout or the shared views.
B1_PRODUCTS := $(addprefix $(B1_DIR)/,synth.v functional/synth.v 6_final.odb 6_final.def 6_final.v 6_final.gds reports/scan_chains.txt \
               reports/b1_spares.tsv reports/b1_inverted_flops.txt reports/b1_changed_nets.txt) \
               $(VIEW_FILES) $(NPC_PADDING) $(B1_JSON)
B1_GUARD := $(foreach file,$(B1_PRODUCTS),-o $(file))
B1_PROJECT_CHECKS := $(COMPACT_PROJECT_CHECKS) spare_check decap_check b1_lef_check b1_mask_list b1_mask_list_fault \
                     b1_digest_fault capture_inversion_fault b1_scan_hold
B1_MAKE = $(MAKE) --no-print-directory $(B1_GUARD) DESIGN_DIR=$(B1_DIR) DESIGN_JSON=$(B1_JSON) \
          SKEW_SCHEDULE=$(COMPACT_SCHEDULE) MACRO_ARRANGEMENT=flow/arrangement_compact.tcl SPARES=1 DECAP=1 \
          SIGNOFF_CONFIG=$(B1_CONFIG) SIGNOFF_RUN=build/signoff/$(B1) HANDOFF_GDS=signed STAGE_GUARD="$(B1_GUARD)" \
          FLOORPLAN_CHECK_DB=$(B1_DIR)/6_final.odb HANDOFF_MODES="func shift capture" \
          SPARE_USED=$(B1_DIR)/reports/b1_spares.tsv CAPTURE_INVERTED=$(B1_DIR)/reports/b1_inverted_flops.txt \
          CAPTURE_REFERENCE=$(B1_FUNCTIONAL_DIR)/synth.v \
          HANDOFF_INVERTED=$(B1_DIR)/reports/b1_inverted_flops.txt HANDOFF_MASK_LIST=1 \
          PROJECT_CHECKS="$(B1_PROJECT_CHECKS)"

b1_handoff: $(B1_LAYOUT)
	@$(B1_MAKE) handoff_views

# B0's sign-off comes first: its folder holds the start of the ECO, and one make at a time works in it.
signoff_b1: signoff_b0
	@$(MAKE) --no-print-directory $(B1_LAYOUT)
	@rm -f $(B1_DIR)/signoff_result.txt
	@$(B1_MAKE) handoff_views $(B1_DIR)/power_sources.toml
	@$(B1_MAKE) signoff_checks

# One target in B1's folder: make b1_check CHECK=spare_check
b1_check: $(B1_LAYOUT)
	@$(B1_MAKE) $(CHECK)

endif

# $(call layer_digests,GDS,ARGUMENTS)
layer_digests = $(PYTHON_EXE) scripts/gds_layer_digests.py --gds $(1) --layer-map $(KIT_LAYERS) $(2)

# DIGESTS OF THE RELEASED B0
# Written once from run 16's layout into eco/b1/b0_release.txt, which is committed.
B1_RELEASE_RUN ?= run 16

b1_release_digests:
	$(call layer_digests,$(B0_DIR)/handoff/$(DESIGN).gds,--file final_def=$(B0_DIR)/6_final.def \
	    --file handoff_gds=$(B0_DIR)/handoff/$(DESIGN).gds --output $(B1_RELEASED).new)
	@{ echo "# Digests of the released B0 ($(B1_RELEASE_RUN)): final DEF, hand-off GDS and each GDS layer."; \
	   echo "# Generated by make b1_release_digests (scripts/gds_layer_digests.py); do not edit."; \
	   cat $(B1_RELEASED).new; } > $(B1_RELEASED)
	@rm $(B1_RELEASED).new

# DIGEST CHECK ON A WRONG BASE
# Release 3.0's layout given as the base must stop the ECO's first step.
B1_WRONG_BASE ?= build/$(DESIGN)_compact

b1_digest_fault:
	@for file in $(B1_WRONG_BASE)/6_final.def $(B1_WRONG_BASE)/handoff/$(DESIGN).gds; do \
	    test -f $$file || { echo "DIGEST FAULT FAIL: no $$file"; exit 1; }; done
	@mkdir -p $(DESIGN_DIR)/faults
	@if $(call layer_digests,$(B1_WRONG_BASE)/handoff/$(DESIGN).gds,--file final_def=$(B1_WRONG_BASE)/6_final.def \
	      --file handoff_gds=$(B1_WRONG_BASE)/handoff/$(DESIGN).gds --against $(B1_RELEASED)) \
	      > $(DESIGN_DIR)/faults/digest_fault.log 2>&1; then \
	    echo "DIGEST FAULT FAIL: release 3.0's layout passed as the released B0"; exit 1; fi; \
	grep -E 'FAIL' $(DESIGN_DIR)/faults/digest_fault.log | head -n 8; \
	grep -q '^DIGESTS FAIL' $(DESIGN_DIR)/faults/digest_fault.log \
	    || { echo "DIGEST FAULT FAIL: the check stopped for another cause"; exit 1; }; \
	echo "DIGEST FAULT PASS: release 3.0's layout was refused as the base"

# MASK LIST
# B1's hand-off GDS against the released B0, layer by layer. Only mcon, met1, via, met2, via2 and
# met3 may change.
B1_MASKS := mcon,met1,via,met2,via2,met3
MASK_LIST = $(HANDOFF_DIR)/$(DESIGN)_mask_list.txt
B1_START_GDS ?= $(B1_START_DIR)/handoff/$(DESIGN).gds

$(MASK_LIST): $(HANDOFF_DIR)/$(DESIGN).gds $(B1_RELEASED) scripts/gds_layer_digests.py
	@mkdir -p $(@D)
	-@$(call layer_digests,$<,--against $(B1_RELEASED) --allowed $(B1_MASKS) --start-gds $(B1_START_GDS) --report $@)

b1_mask_list: $(MASK_LIST)
	@grep -q '^MASK LIST PASS' $(MASK_LIST)

# One met4 wire of B1's hand-off GDS moved by 0.46 um must fail the mask list.
b1_mask_list_fault: $(HANDOFF_DIR)/$(DESIGN).gds
	@mkdir -p $(DESIGN_DIR)/faults
	$(PYTHON_EXE) tests/masks/move_met4_wire.py --input $< --output $(DESIGN_DIR)/faults/met4_moved.gds
	@if $(call layer_digests,$(DESIGN_DIR)/faults/met4_moved.gds,--against $(B1_RELEASED) --allowed $(B1_MASKS) \
	      --start-gds $(B1_START_GDS)) > $(DESIGN_DIR)/faults/mask_list_fault.log 2>&1; then \
	    echo "MASK LIST FAULT FAIL: a moved met4 wire passed"; exit 1; fi; \
	grep -E 'FAIL' $(DESIGN_DIR)/faults/mask_list_fault.log; \
	grep -q '^MASK LIST FAIL: met4.drawing changed' $(DESIGN_DIR)/faults/mask_list_fault.log \
	    || { echo "MASK LIST FAULT FAIL: the mask list failed for another cause"; exit 1; }; \
	echo "MASK LIST FAULT PASS: the moved met4 wire was refused"

# ABSTRACT AGAINST B0
b1_lef_check: $(HANDOFF_DIR)/$(DESIGN).lef scripts/compare_lef_pins.py
	python3 scripts/compare_lef_pins.py $(B1_START_DIR)/handoff/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).lef

# SHIFT HOLD ON THE INVERTED REGISTERS' SCAN PATHS
# Each Q net lost most of its load to the new inverter, so its scan path to the next flop is read
# at ff on B1 and on B0, and must keep B1_SCAN_HOLD_NS of hold slack.
B1_SCAN_HOLD_NS ?= 0.05
B1_INVERTED ?= $(DESIGN_DIR)/reports/b1_inverted_flops.txt

# $(call scan_hold,LAYOUT FOLDER,REPORT)
scan_hold = PATHS_DEF=$(1)/6_final.def PATHS_SPEF=$(1)/handoff/$(DESIGN)_ff.spef PATHS_REGISTERS=$(B1_INVERTED) \
    PATHS_REPORT=$(2) openroad -no_splash -exit -threads $(THREADS) scripts/report_scan_hold.tcl

b1_scan_hold: $(DESIGN_DIR)/6_final.def $(HANDOFF_DIR)/$(DESIGN)_ff.spef scripts/report_scan_hold.tcl
	@mkdir -p $(LOG_DIR)
	@$(call scan_hold,$(B1_START_DIR),$(DESIGN_DIR)/reports/b1_scan_hold_b0.txt) > $(LOG_DIR)/b1_scan_hold_b0.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/b1_scan_hold_b0.log; exit 1; }
	@$(call scan_hold,$(DESIGN_DIR),$(DESIGN_DIR)/reports/b1_scan_hold.txt) > $(LOG_DIR)/b1_scan_hold.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/b1_scan_hold.log; exit 1; }
	@paste <(cut -c 1-82 $(DESIGN_DIR)/reports/b1_scan_hold.txt) <(awk '{print $$NF}' $(DESIGN_DIR)/reports/b1_scan_hold_b0.txt) \
	    | sed '1s/\t.*/\tB0/'
	@awk -v bar=$(B1_SCAN_HOLD_NS) '/^worst/ { found = 1; if ($$2 < bar) { print "SCAN HOLD FAIL: worst " $$2 " ns under " bar; exit 1 } } \
	    END { if (!found) { print "SCAN HOLD FAIL: no worst line"; exit 1 } print "SCAN HOLD PASS" }' $(DESIGN_DIR)/reports/b1_scan_hold.txt

# ONE PORT PATH IN BOTH TIMERS
# The worst func setup path at ss into PORT_TRACE_PORT, with the reference register of its budget,
# in the router's timer and in the open timer on the same layout and parasitics.
PORT_TRACE_PORT ?= scan_out[4]

port_trace: $(DESIGN_DIR)/6_final.odb $(DESIGN_DIR)/6_final.def $(HANDOFF_DIR)/$(DESIGN)_ss.spef scripts/trace_port_path.tcl
	@mkdir -p $(DESIGN_DIR)/reports $(LOG_DIR)
	@for timer in router open; do \
	  layout=$(DESIGN_DIR)/6_final.$$([ $$timer = router ] && echo odb || echo def); \
	  tool=$$([ $$timer = router ] && echo "$(PNR) $(PNR_FLAGS)" || echo "openroad -no_splash -exit -threads $(THREADS)"); \
	  PATHS_LAYOUT=$$layout PATHS_SPEF=$(HANDOFF_DIR)/$(DESIGN)_ss.spef PATHS_PORT='$(PORT_TRACE_PORT)' \
	  PATHS_REPORT=$(DESIGN_DIR)/reports/port_trace_$$timer.txt $$tool scripts/trace_port_path.tcl \
	    > $(LOG_DIR)/port_trace_$$timer.log 2>&1 || { tail -n 20 $(LOG_DIR)/port_trace_$$timer.log; exit 1; }; \
	  echo "$$timer timer: $$(grep -m 1 'reference pin of clk_core' $(DESIGN_DIR)/reports/port_trace_$$timer.txt),\
	 slack $$(grep -m 1 'slack (' $(DESIGN_DIR)/reports/port_trace_$$timer.txt | awk '{print $$1}')"; \
	done

# PICTURE OF THE FIX
# The spares that B1 takes and the nets that it changes, over B1's layout around apb_regs, in um.
B1_PICTURE_AREA ?= 1540 1060 1860 1360

b1_picture: $(DESIGN_DIR)/6_final.def $(DESIGN_DIR)/reports/b1_spares.tsv eco/eco1_picture.tcl
	ECO_DIR=$(DESIGN_DIR) PICTURE_AREA="$(B1_PICTURE_AREA)" PICTURE_OUTPUT=$(DESIGN_DIR)/reports/b1_fix.png QT_QPA_PLATFORM=offscreen \
	PICTURE_CELLS="$$(tail -n +2 $(DESIGN_DIR)/reports/b1_spares.tsv | cut -f 1)" \
	PICTURE_NETS="$$(cat $(DESIGN_DIR)/reports/b1_changed_nets.txt)" \
	    openroad -no_splash -exit -gui -threads $(THREADS) eco/eco1_picture.tcl > $(LOG_DIR)/b1_picture.log 2>&1
