# CONTROL CASES OF RELEASES 3.3 AND 3.4
# One testbench case for each control fix of release 3.3 and for the search threshold's fix of
# release 3.4. The sign-off bench runs them at the end of its registers, fold, reset_both, errors
# and profile runs, and these targets run each alone at both ends of the lane range. The
# prerequisites are expanded a second time, so that this file may stand before bench.mk.
B1_FIX_DIR := build/b1_fixes_bench
B1_FIX_CASES := clear_race resolver_stop offset_hold peak_flag cut_peak cut_threshold
B1_FIX_LANES := 48 16

.PHONY: b1_fix_cases b1_fix_faults

ifeq ($(DESIGN_DIR),$(RELEASE_DIR))

# $(call b1_fix_run,LOG,DESIGN JSON,EXTRA SOURCES,TEST): one case alone on the RTL and testbench of
# a design description, with $$status set
define b1_fix_run
	mkdir -p $$(dirname $(1)); \
	rtl=$$($(call b1_design_files,$(2),rtl)); \
	bench=$$($(call b1_design_files,$(2),bench)); \
	$(call simulate,$(BENCH_TOP),$(3) $$rtl $$bench,,$(SIM_LIBRARIES),+test=$(4) +period_ns=$(BENCH_PERIOD_NS)) \
	    > $(1) 2>&1; status=$$?
endef

B1_FIX_LANE_FILES = $(foreach count,$(B1_FIX_LANES),$(LANES_DIR)/lanes_$(count).sv)

# RELEASE 3.4 RTL
# Each case plain and with the RTL probes, at 48 and 16 lanes. A run passes with BENCH PASS and the
# case's own closing line.
b1_fix_cases: $$(B1_JSON) $$(SIM_MACRO_MODELS) $$(PROBE_DIR)/rtl_probes.sv $$(B1_FIX_LANE_FILES)
	@for test in $(B1_FIX_CASES); do \
	    for count in $(B1_FIX_LANES); do \
	        for probes in plain probes; do \
	            log=$(B1_FIX_DIR)/cases/$${test}_$${count}_$$probes.log; \
	            extra="$(LANES_DIR)/lanes_$$count.sv $$([ $$probes = probes ] && echo $(PROBE_DIR)/rtl_probes.sv)"; \
	            start=$$(date +%s); \
	            $(call b1_fix_run,$$log,$(B1_JSON),$$extra,$$test); \
	            seconds=$$(( $$(date +%s) - start )); \
	            if ! $(call bench_verdict,$$log); then \
	                echo "B1 FIX CASES FAIL: $$(grep -m 1 'BENCH FAIL' $$log || echo "exit $$status without BENCH PASS") ($$log)"; \
	                exit 1; \
	            fi; \
	            closing=$$(grep -m 1 "^$$test: " $$log); \
	            if [ -z "$$closing" ]; then \
	                echo "B1 FIX CASES FAIL: $$test passed without its closing line ($$log)"; \
	                exit 1; \
	            fi; \
	            echo "b1_fix_cases: $$test, $$count lanes, $$probes, $$seconds s: $$closing"; \
	        done; \
	    done; \
	done; \
	echo "B1 FIX CASES PASS"

# RELEASE 3.2 AND 3.3 RTL
# Release 3.2 has none of the fixes, so each case alone must fail, first on the check of its own
# fault. The clear race also trips the bin wrapper's assertion, the RTL's own witness. The case of
# the search threshold runs on release 3.3, which has the other five fixes.
B1_FIX_FAULT_clear_race := BENCH FAIL clear_race: STATUS 0x00000002 [0-9]+ cycles after the second ACQUIRE
B1_FIX_FAULT_resolver_stop := BENCH FAIL resolver_stop: STOP at DWELL_LEN [0-9]+ left acq_done 1, .* so the counters were not loaded
B1_FIX_FAULT_offset_hold := BENCH FAIL offset_hold: (OFFSET|SUBCHIP) 0x[0-9a-f]{8} in read [0-9]+
B1_FIX_FAULT_peak_flag := BENCH FAIL peak_flag: PEAK0 reads 0x0000[0-9a-f]{4} in dwell 1, the previous acquisition left 0x0001
B1_FIX_FAULT_cut_peak := BENCH FAIL cut_peak: cut [0-9]+, C2: PEAK1 0x[0-9a-f]{8} and PEAKVAL1
B1_FIX_FAULT_cut_threshold := BENCH FAIL cut_threshold: cut [0-9]+, C[12]: PEAK[01] 0x[0-9a-f]{8} with bit 16 clear
B1_FIX_WITNESS_clear_race := single_access
B1_FIX_RELEASE_cut_threshold = $(B1_R33_JSON)

b1_fix_faults: $$(B1_BEFORE_JSON) $$(B1_R33_JSON) $$(SIM_MACRO_MODELS) $$(B1_FIX_LANE_FILES)
	@$(foreach test,$(B1_FIX_CASES),$(foreach count,$(B1_FIX_LANES),\
	    log=$(B1_FIX_DIR)/faults/$(test)_$(count).log; \
	    $(call b1_fix_run,$$log,$(or $(B1_FIX_RELEASE_$(test)),$(B1_BEFORE_JSON)),$(LANES_DIR)/lanes_$(count).sv,$(test)); \
	    $(if $(B1_FIX_WITNESS_$(test)),grep -q '$(B1_FIX_WITNESS_$(test))' $$log \
	        || { echo "B1 FIX FAULT $(test) $(count) LANES FAIL: no $(B1_FIX_WITNESS_$(test)) in $$log"; exit 1; };) \
	    $(call b1_expect_fault,B1 FIX FAULT $(test) $(count) LANES,$$log,$(B1_FIX_FAULT_$(test)));))\
	echo "B1 FIX FAULTS PASS"

endif
