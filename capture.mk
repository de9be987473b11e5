.PHONY: capture_check capture_inversion_fault

# SCAN CAPTURE
# The reference run reads the flop and macro models of tests/capture in place of the kit's.
# CAPTURE_ARGS adds plusargs to both runs, for example +swap_chains=A,B to see the check fail.
CAPTURE_STAGE ?= $(or $(call last_built,$(filter-out synth,$(STAGE_NETLISTS))),3_place)
CAPTURE_NETLIST ?= $(DESIGN_DIR)/$(CAPTURE_STAGE).v
CAPTURE_REFERENCE ?= $(DESIGN_DIR)/synth.v
CAPTURE_CHAINS ?= $(DESIGN_DIR)/reports/scan_chains.txt
CAPTURE_PATTERNS ?= 4
CAPTURE_SEED ?= 1
CAPTURE_ARGS ?=
CAPTURE_WALL_S ?= 900
CAPTURE_DIR = $(CHECK_DIR)/capture
CAPTURE_PLUSARGS = +patterns=$(CAPTURE_DIR)/patterns.txt $(CAPTURE_ARGS)
# Spare flops are in the chains but not in the synthesized netlist, so a layout with spares names
# them in its spare map, and each is expected to capture its tie value.
CAPTURE_SPARE_MAP ?= $(if $(filter 1,$(SPARES)),$(DESIGN_DIR)/reports/spare_map.tsv)
# A metal fix that stores registers inverted lists them.
CAPTURE_INVERTED ?=

capture_check: $(SIM_MACRO_MODELS) $$(CAPTURE_SPARE_MAP)
	@for input in $(CAPTURE_NETLIST) $(CAPTURE_REFERENCE) $(CAPTURE_CHAINS) $(CAPTURE_SPARE_MAP) $(CAPTURE_INVERTED); do \
	    test -f $$input || { echo "CAPTURE FAIL: no input $$input"; exit 1; }; \
	done
	@echo "capture_check on $(CAPTURE_NETLIST) against $(CAPTURE_REFERENCE) with $(CAPTURE_CHAINS)"
	@rm -rf $(CAPTURE_DIR)
	python3 scripts/capture_patterns.py --chains $(CAPTURE_CHAINS) --netlist $(CAPTURE_NETLIST) \
	    --reference $(CAPTURE_REFERENCE) --models tests/capture/reference_cells.v \
	    --patterns $(CAPTURE_PATTERNS) --seed $(CAPTURE_SEED) --output $(CAPTURE_DIR) \
	    $(if $(CAPTURE_SPARE_MAP),--spare-map $(CAPTURE_SPARE_MAP)) $(if $(CAPTURE_INVERTED),--inverted $(CAPTURE_INVERTED))
	$(call run_check,capture_scan,CAPTURE SCAN DONE,timeout $(CAPTURE_WALL_S) $(call simulate,capture_scan_tb,\
	    tests/capture/capture_scan_tb.sv $(CAPTURE_NETLIST),tests/capture $(CAPTURE_DIR),$(SIM_LIBRARIES),\
	    $(CAPTURE_PLUSARGS) +result=$(CAPTURE_DIR)/scan.txt))
	$(call run_check,capture_reference,CAPTURE REFERENCE DONE,timeout $(CAPTURE_WALL_S) $(call simulate,capture_reference_tb,\
	    tests/capture/reference_cells.v tests/capture/capture_reference_tb.sv $(CAPTURE_REFERENCE),\
	    tests/capture $(CAPTURE_DIR),$(SIM_CELL_MODELS),$(CAPTURE_PLUSARGS) +result=$(CAPTURE_DIR)/reference.txt))
	$(call run_check,capture_check,CAPTURE PASS,python3 scripts/capture_compare.py --plan $(CAPTURE_DIR)/plan.json \
	    --scan $(CAPTURE_DIR)/scan.txt --reference $(CAPTURE_DIR)/reference.txt)

# CAPTURE WITH AN INVERTED REGISTER LEFT OUT
# A metal fix's capture check on a list of inverted registers without the first must find
# mismatches against the reference.
capture_inversion_fault:
	@test -n "$(CAPTURE_INVERTED)" || { echo "CAPTURE INVERSION FAULT FAIL: no inverted registers given"; exit 1; }
	@mkdir -p $(DESIGN_DIR)/faults
	@tail -n +2 $(CAPTURE_INVERTED) > $(DESIGN_DIR)/faults/inverted_short.txt
	@left=$$(head -n 1 $(CAPTURE_INVERTED)); echo "capture check with $$left left out of the inverted registers"; \
	if $(MAKE) --no-print-directory $(STAGE_GUARD) capture_check CAPTURE_INVERTED=$(DESIGN_DIR)/faults/inverted_short.txt \
	    CAPTURE_DIR=$(DESIGN_DIR)/faults/capture > $(DESIGN_DIR)/faults/capture_inversion_fault.log 2>&1; then \
	  echo "CAPTURE INVERSION FAULT FAIL: the capture check passed"; exit 1; \
	fi; \
	grep -A 4 '^mismatches' $(DESIGN_DIR)/faults/capture_inversion_fault.log; \
	grep '^CAPTURE FAIL' $(DESIGN_DIR)/faults/capture_inversion_fault.log; \
	grep -q '^CAPTURE FAIL: [0-9]* mismatches' $(DESIGN_DIR)/faults/capture_inversion_fault.log \
	  || { echo "CAPTURE INVERSION FAULT FAIL: the capture check stopped for another cause"; exit 1; }; \
	echo "CAPTURE INVERSION FAULT PASS: the list without $$left was refused"
