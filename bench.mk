.PHONY: lanes_check probe_check lock_edge_mutants

BENCH_TOP := ranging_channel_tb
BENCH_PERIOD_NS := $(CLK_CORE_PERIOD_NS)

# A run passes when the simulator exits 0, the testbench prints BENCH PASS and no BENCH FAIL.
# $(call bench_verdict,LOG)
bench_verdict = { [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1); }

# LANE COUNTS
# The block is built with 48 lanes and the specification accepts 16 to 48. Each count runs the
# lanes test, which checks the minimum dwell and then acquires at the shortest dwell in use. A count
# passes when its run passes and its correlation ends inside that dwell. LANES_DWELL sets one dwell
# for every count instead.
LANE_COUNTS ?= 16 32 48
LANES_DWELL ?=
LANES_DIR = $(CHECK_DIR)/lanes

# The lane count reaches the RTL and the testbench through the macro that both read.
$(LANES_DIR)/lanes_%.sv:
	@mkdir -p $(@D)
	echo '`define RANGING_LANES $*' > $@

# DWELL_MIN = 4 + sum over k of ceil(8 L_k / LANES) x 8 L_k + 240 + 4, and the dwells in use
# start at 4,096 cycles.
lanes_check: $(SIM_MACRO_MODELS) $(foreach count,$(LANE_COUNTS),$(LANES_DIR)/lanes_$(count).sv)
	@failed=""; \
	for count in $(LANE_COUNTS); do \
	    reads=0; \
	    for length in 2 7 11 15 19 23; do \
	        reads=$$(( reads + (8 * length + count - 1) / count * 8 * length )); \
	    done; \
	    dwell_min=$$(( reads + 248 )); \
	    dwell=$$(( dwell_min > 4096 ? dwell_min : 4096 )); \
	    $(if $(LANES_DWELL),dwell=$(LANES_DWELL);) \
	    log=$(LANES_DIR)/lanes_$$count.log; \
	    $(call simulate,$(BENCH_TOP),$(LANES_DIR)/lanes_$$count.sv $(RTL_FILES) $(BENCH_FILES),$(RTL_INCLUDES),\
	        $(SIM_LIBRARIES),+test=lanes +dwell_len=$$dwell +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; status=$$?; \
	    cycles=$$(sed -n 's/^FIGURE correlate_cycles \([0-9]*\)$$/\1/p' $$log | tail -n 1); \
	    verdict=pass; \
	    if ! $(call bench_verdict,$$log); then \
	        verdict="fail, $$(grep -m 1 'BENCH FAIL' $$log || echo "exit $$status without BENCH PASS")"; \
	    elif [ -z "$$cycles" ]; then \
	        verdict="fail, no correlation figure"; \
	    elif [ $$cycles -gt $$dwell ]; then \
	        verdict="fail, the correlation does not fit the dwell"; \
	    fi; \
	    echo "lanes_check: $$count lanes, DWELL_MIN $$dwell_min, dwell $$dwell, correlation $${cycles:-?} cycles: $$verdict ($$log)"; \
	    [ "$$verdict" = pass ] || failed="$$failed $$count"; \
	done; \
	if [ -n "$$failed" ]; then echo "LANES CHECK FAIL:$$failed"; exit 1; fi; \
	echo "LANES CHECK PASS"

# RTL PROBES
# Every run of the sign-off bench on the RTL, with the checks that read names inside the design:
# the select and read_valid of each SRAM wrapper and the start of the resolver. Only this target
# defines RTL_PROBES, because the netlists keep none of these names and the sign-off bench may not
# reach inside the design.
PROBE_DIR = $(CHECK_DIR)/probes
PROBE_RUNS := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON)))

$(PROBE_DIR)/rtl_probes.sv:
	@mkdir -p $(@D)
	echo '`define RTL_PROBES' > $@

probe_check: $(SIM_MACRO_MODELS) $(PROBE_DIR)/rtl_probes.sv
	@test -n "$(strip $(PROBE_RUNS))" || { echo "PROBE CHECK FAIL: no runs in $(DESIGN_JSON)"; exit 1; }
	@failed=""; \
	for run in $(PROBE_RUNS); do \
	    name=$${run//+/}; \
	    log=$(PROBE_DIR)/$${name//,/_}.log; \
	    plusargs=$${run//,/ }; \
	    $(call simulate,$(BENCH_TOP),$(PROBE_DIR)/rtl_probes.sv $(RTL_FILES) $(BENCH_FILES),$(RTL_INCLUDES),\
	        $(SIM_LIBRARIES),$$plusargs +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; status=$$?; \
	    if $(call bench_verdict,$$log); then \
	        echo "probe_check: $$name pass"; \
	    else \
	        echo "probe_check: $$name fail, $$(grep -m 1 'BENCH FAIL' $$log || echo "exit $$status without BENCH PASS") ($$log)"; \
	        failed="$$failed $$name"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "PROBE CHECK FAIL:$$failed"; exit 1; fi; \
	echo "PROBE CHECK PASS"

# LOCK EDGE MUTANTS
# Hand mutants of the lock-lost logic (tests/lock_edge/mutants.toml), each run through the reacquire
# run with the RTL probes at release 1.1's period and at the grade's. Every mutant that the lock
# edge cases kill at the first period must be killed at the others.
LOCK_EDGE_MUTANTS := tests/lock_edge/mutants.toml
LOCK_EDGE_PERIODS ?= 12.0 10.0
LOCK_EDGE_DIR = $(CHECK_DIR)/lock_edge
LOCK_EDGE_JOBS ?= 4

lock_edge_mutants: $(SIM_MACRO_MODELS) $(PROBE_DIR)/rtl_probes.sv
	@rm -rf $(LOCK_EDGE_DIR)
	@names=$$(python3 scripts/lock_edge_mutants.py apply --mutants $(LOCK_EDGE_MUTANTS) --files "$(RTL_FILES)" \
	    --out $(LOCK_EDGE_DIR)) || exit 1; \
	for name in $$names; do \
	    for period in $(LOCK_EDGE_PERIODS); do \
	        log=$(LOCK_EDGE_DIR)/$$name/reacquire_$$period.log; \
	        ( $(call simulate,$(BENCH_TOP),$(PROBE_DIR)/rtl_probes.sv $$(cat $(LOCK_EDGE_DIR)/$$name/files.txt) $(BENCH_FILES),\
	            $(RTL_INCLUDES),$(SIM_LIBRARIES),+test=reacquire +period_ns=$$period) > $$log 2>&1; \
	          echo "exit $$?" >> $$log ) & \
	        while [ $$(jobs -rp | wc -l) -ge $(LOCK_EDGE_JOBS) ]; do sleep 1; done; \
	    done; \
	done; \
	wait
	python3 scripts/lock_edge_mutants.py judge --mutants $(LOCK_EDGE_MUTANTS) --out $(LOCK_EDGE_DIR) \
	    --periods $(LOCK_EDGE_PERIODS) | tee $(LOCK_EDGE_DIR)/summary.txt; exit $${PIPESTATUS[0]}
