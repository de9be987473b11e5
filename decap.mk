# DECAP CHECK
# Decap gate capacitance against the switched capacitance of the standard cells, by window of about
# 200 by 200 um over the logic region, from the final DEF and sign-off's power by instance:
# make b0_check CHECK=decap_check, or with DECAP_DEF and DECAP_POWER for another layout.
DECAP_DEF ?= $(DESIGN_DIR)/6_final.def
DECAP_POWER ?= $(SIGNOFF_RUN)/power/instances.tsv
DECAP_MACRO_HALO := $(shell sed -n 's/^set macro_halo  *\([0-9.]*\).*/\1/p' flow/setup.tcl)
DECAP_CHECK = python3 scripts/check_decap.py --macro-halo $(DECAP_MACRO_HALO) \
              --lef $(SC_LEF) $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)

.PHONY: decap_check decap_fault

decap_check:
	@mkdir -p $(DESIGN_DIR)/reports
	@$(DECAP_CHECK) --def $(DECAP_DEF) --power $(DECAP_POWER) | tee $(DESIGN_DIR)/reports/decap_check.txt; \
	  exit $${PIPESTATUS[0]}

# DECAP FAULTS
# The check on bad inputs, each of which must fail: release 3.0's layout, which holds no decap, and
# its power report missing or with a line cut short. The target passes only when every case fails
# as it should.
DECAP_FAULT_DIR := build/decap_fault
DECAP_FAULT_DEF := $(COMPACT_DIR)/6_final.def
DECAP_FAULT_POWER := build/signoff/$(COMPACT)/power/instances.tsv

decap_fault:
	@mkdir -p $(DECAP_FAULT_DIR); failed=""; \
	{ head -n 1000 $(DECAP_FAULT_POWER); head -n 1001 $(DECAP_FAULT_POWER) | tail -n 1 | cut -f 1-3; } \
	  > $(DECAP_FAULT_DIR)/cut_line.tsv; \
	for case in no_decap:1:'^FAIL decap check: [0-9]* of' missing_power:2:'power report .* is missing' \
	            cut_line:2:'cut_line.tsv:1001: 3 fields'; do \
	  name=$${case%%:*}; rest=$${case#*:}; expected_status=$${rest%%:*}; expected=$${rest#*:}; \
	  case $$name in \
	    no_decap) power=$(DECAP_FAULT_POWER);; \
	    missing_power) power=$(DECAP_FAULT_DIR)/missing.tsv;; \
	    cut_line) power=$(DECAP_FAULT_DIR)/cut_line.tsv;; \
	  esac; \
	  $(DECAP_CHECK) --def $(DECAP_FAULT_DEF) --power $$power > $(DECAP_FAULT_DIR)/$$name.txt 2>&1; status=$$?; \
	  if [ $$status -eq $$expected_status ] && grep -q "$$expected" $(DECAP_FAULT_DIR)/$$name.txt; then \
	    echo "$$name: failed as expected (exit $$status):"; grep '^FAIL' $(DECAP_FAULT_DIR)/$$name.txt | tail -n 4; \
	  else echo "$$name: exit $$status without '$$expected'"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "DECAP FAULTS FAIL:$$failed"; exit 1; fi; \
	echo "DECAP FAULTS PASS: every bad input was refused"
