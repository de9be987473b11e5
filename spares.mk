.PHONY: spare_map spare_check spare_faults capture_spare_fault

# SPARE MAP
# The spares of the last layout built, or of SPARE_MAP_DB: instance, kind, place, cluster, ties,
# clock and chain place.
SPARE_LAYOUTS := 3_place 4_cts 5_route 6_final
SPARE_MAP_DB ?= $(DESIGN_DIR)/$(or $(call last_built,$(SPARE_LAYOUTS)),3_place).odb
SPARE_MAP ?= $(DESIGN_DIR)/reports/spare_map.tsv
# A metal fix names the spares that it takes, with their roles.
SPARE_USED ?=
export SPARE_USED

# The map follows the content of its database and scripts, as the hand-off copies do.
SPARE_MAP_STAMP ?= spare_map
$(SPARE_MAP_STAMP)_INPUTS := $(SPARE_MAP_DB) scripts/spare_map.tcl flow/spares.tcl $(SPARE_USED)
$(SPARE_MAP_STAMP)_SETTINGS := $(SPARE_MAP)

$(SPARE_MAP): $(STAMP_DIR)/$(SPARE_MAP_STAMP).sha
	@mkdir -p $(@D) $(LOG_DIR)
	@SPARE_MAP=$@ $(PNR) $(PNR_FLAGS) -db $(SPARE_MAP_DB) scripts/spare_map.tcl > $(LOG_DIR)/spare_map.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/spare_map.log; exit 1; }
	@grep '^Spare map' $(LOG_DIR)/spare_map.log

spare_map: $(SPARE_MAP)

# SPARE CHECK
# Reach of each kind, ties, dont_touch, clocks and chain places on a layout's database: the final
# one by default, the placed one in CI (SPARE_CHECK_DB=$(DESIGN_DIR)/3_place.odb). The met2 and
# met3 use at the clusters is measured on a routed database, where the check fails without wires.
SPARE_CHECK_DB ?= $(DESIGN_DIR)/6_final.odb
SPARE_CHECK_ROUTED ?= $(if $(filter 5_% 6_%,$(notdir $(SPARE_CHECK_DB))),1,0)
SPARE_CHECK_LOG ?= $(LOG_DIR)/spare_check.log

spare_check:
	@test -f $(SPARE_CHECK_DB) || { echo "SPARE CHECK FAIL: no database $(SPARE_CHECK_DB)"; exit 1; }
	@mkdir -p $(dir $(SPARE_CHECK_LOG)) $(dir $(SPARE_MAP))
	@echo "spare_check on $(SPARE_CHECK_DB): $(SPARE_CHECK_LOG)"
	@SPARE_CHECK_ROUTED=$(SPARE_CHECK_ROUTED) SPARE_CHECK_MAP=$(SPARE_MAP) \
	  $(PNR) $(PNR_FLAGS) -db $(SPARE_CHECK_DB) scripts/check_spares.tcl > $(SPARE_CHECK_LOG) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|     )|SPARE CHECK|Error' $(SPARE_CHECK_LOG); \
	  [ $$status -eq 0 ] && grep -q '^SPARE CHECK PASS' $(SPARE_CHECK_LOG)

# SPARE FAULTS
# Two bad layouts built from a good one by the scripts of tests/spares: the clusters west of bin 3
# taken out, and one spare input left floating. The check must fail on each with the line named.
SPARE_FAULT_DB ?= $(SPARE_MAP_DB)
SPARE_FAULT_DIR ?= $(DESIGN_DIR)_faults
SPARE_CHECK_ROUTED_FAULT = $(if $(filter 5_% 6_%,$(notdir $(SPARE_FAULT_DB))),1,0)

spare_faults:
	@test -f $(SPARE_FAULT_DB) || { echo "SPARE FAULTS FAIL: no database $(SPARE_FAULT_DB)"; exit 1; }
	@mkdir -p $(SPARE_FAULT_DIR); failed=""; \
	for case in remove_region:'^FAIL reach' float_input:'^FAIL ties .* floating'; do \
	  name=$${case%%:*}; expected=$${case#*:}; bad=$(SPARE_FAULT_DIR)/$$name.odb; \
	  if ! SPARE_FAULT_OUT=$$bad $(PNR) $(PNR_FLAGS) -db $(SPARE_FAULT_DB) tests/spares/$$name.tcl \
	      > $(SPARE_FAULT_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the bad database was not built ($(SPARE_FAULT_DIR)/$$name.log)"; failed="$$failed $$name"; continue; \
	  fi; \
	  echo "$$name: $$(grep -m 1 -E '^(removed|spare_)' $(SPARE_FAULT_DIR)/$$name.log)"; \
	  if $(MAKE) --no-print-directory spare_check SPARE_CHECK_DB=$$bad SPARE_CHECK_ROUTED=$(SPARE_CHECK_ROUTED_FAULT) \
	      SPARE_MAP=$(SPARE_FAULT_DIR)/$$name.tsv SPARE_CHECK_LOG=$(SPARE_FAULT_DIR)/$${name}_check.log > /dev/null 2>&1; then \
	    echo "$$name: the spare check passed"; failed="$$failed $$name"; \
	  elif grep -q -E "$$expected" $(SPARE_FAULT_DIR)/$${name}_check.log; then \
	    echo "$$name: failed as expected:"; grep -E "$$expected" $(SPARE_FAULT_DIR)/$${name}_check.log | cut -c 1-200; \
	  else echo "$$name: failed without '$$expected'"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "SPARE FAULTS FAIL:$$failed"; exit 1; fi; \
	echo "SPARE FAULTS PASS: every bad layout was refused"

# CAPTURE WITH A SPARE LEFT OUT
# The capture check on a spare map without the first chained spare flop must stop at its patterns.
capture_spare_fault: $(SPARE_MAP)
	@mkdir -p $(SPARE_FAULT_DIR)
	@awk -F '\t' 'NR == 1 || dropped || $$10 == "-" { print; next } { dropped = $$1 }' $(SPARE_MAP) \
	  > $(SPARE_FAULT_DIR)/spare_map_short.tsv
	@left=$$(comm -23 <(cut -f 1 $(SPARE_MAP) | sort) <(cut -f 1 $(SPARE_FAULT_DIR)/spare_map_short.tsv | sort)); \
	test -n "$$left" || { echo "CAPTURE SPARE FAULT FAIL: no chained spare in $(SPARE_MAP)"; exit 1; }; \
	echo "capture check with $$left left out of the spare map"; \
	if $(MAKE) --no-print-directory capture_check CAPTURE_SPARE_MAP=$(SPARE_FAULT_DIR)/spare_map_short.tsv \
	    CAPTURE_DIR=$(SPARE_FAULT_DIR)/capture > $(SPARE_FAULT_DIR)/capture_spare_fault.log 2>&1; then \
	  echo "CAPTURE SPARE FAULT FAIL: the capture check passed"; exit 1; \
	fi; \
	grep '^CAPTURE FAIL' $(SPARE_FAULT_DIR)/capture_spare_fault.log; \
	grep -q "^CAPTURE FAIL: .*$$left.* spare map" $(SPARE_FAULT_DIR)/capture_spare_fault.log \
	  || { echo "CAPTURE SPARE FAULT FAIL: the capture check stopped for another cause"; exit 1; }; \
	echo "CAPTURE SPARE FAULT PASS: the map without $$left was refused"
