# STEPPING B1 TESTBENCH CASE
# The sign-off bench runs the case reset_tracking at the end of its reset_apb run. The fault targets
# run the case alone, because reset_apb on B0's RTL fails first on the reset values. The
# prerequisites are expanded a second time, so that this file may stand before bench.mk.
B1_BENCH_DIR := build/b1_bench
B1_CASE := reset_tracking
B1_SIGNOFF_RUN := reset_apb
B1_LOOP_MUTANT := tests/b1/loop_before_acquire.patch

.PHONY: b1_case_rtl b1_case_fault b1_loop_config_fault b1_model_check

ifeq ($(DESIGN_DIR),$(RELEASE_DIR))

# $(call b1_design_files,DESIGN JSON,rtl or bench): the files that a design description names
b1_design_files = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print(" ".join(design["files"] if sys.argv[2] == "rtl" else design["bench"]["files"]))' $(1) $(2)

# $(call b1_case_run,LOG,RTL FILES,EXTRA SOURCES,TEST): one run of B1's testbench on the given RTL,
# with $$status set
define b1_case_run
	mkdir -p $$(dirname $(1)); \
	bench=$$($(call b1_design_files,$(B1_JSON),bench)); \
	$(call simulate,$(BENCH_TOP),$(3) $(2) $$bench,,$(SIM_LIBRARIES),+test=$(4) +period_ns=$(BENCH_PERIOD_NS)) \
	    > $(1) 2>&1; status=$$?
endef

# $(call b1_expect_fault,NAME,LOG,PATTERN OF THE FIRST FAILING LINE)
define b1_expect_fault
	if $(call bench_verdict,$(2)); then \
	    echo "$(1) FAIL: the run passed ($(2))"; exit 1; \
	fi; \
	first=$$(grep -m 1 'BENCH FAIL' $(2)); \
	if [ -z "$$first" ]; then \
	    echo "$(1) FAIL: exit $$status without a failing check ($(2))"; exit 1; \
	fi; \
	echo "$(1): $$first"; \
	if ! echo "$$first" | grep -Eq '$(3)'; then \
	    echo "$(1) FAIL: the first failing check is not the expected one ($(2))"; exit 1; \
	fi; \
	echo "$(1) PASS"
endef

# B1'S RTL
# The case as the sign-off bench runs it and alone, each plain and with the RTL probes. A run that
# passes without the case's closing line has not run the case.
B1_CASE_LINES := ^(reset_tracking from|lock at cycle [0-9]+, [0-9]+ cycles after tracking|held lock|largest|E - L of)

b1_case_rtl: $$(B1_JSON) $$(SIM_MACRO_MODELS) $$(PROBE_DIR)/rtl_probes.sv
	@rtl=$$($(call b1_design_files,$(B1_JSON),rtl)); \
	for test in $(B1_SIGNOFF_RUN) $(B1_CASE); do \
	    for probes in plain probes; do \
	        log=$(B1_BENCH_DIR)/case_rtl/$${test}_$$probes.log; \
	        extra=$$([ $$probes = probes ] && echo $(PROBE_DIR)/rtl_probes.sv); \
	        $(call b1_case_run,$$log,$$rtl,$$extra,$$test); \
	        grep -E '$(B1_CASE_LINES)' $$log; \
	        if ! $(call bench_verdict,$$log); then \
	            echo "B1 CASE RTL FAIL: $$(grep -m 1 'BENCH FAIL' $$log || echo "exit $$status without BENCH PASS") ($$log)"; \
	            exit 1; \
	        fi; \
	        if ! grep -q '^held lock for' $$log; then \
	            echo "B1 CASE RTL FAIL: $$test passed without the case ($$log)"; \
	            exit 1; \
	        fi; \
	        echo "b1_case_rtl: $$test $$probes pass ($$log)"; \
	    done; \
	done; \
	echo "B1 CASE RTL PASS"

# B0'S RTL
# B0's registers reset to the loop settings of release 1.0, with which the loop loses lock, so the
# case alone must fail on losing or never finding lock, and on nothing before that. The reset_apb
# run must fail first on the reset value of DLL_CFG or LOCK_CFG, and then on lock in the case.
B1_FAULT_PATTERN := BENCH FAIL (reset settings: (no lock|DLL_ERROR)|code_valid dropped while tracking)
B1_RESET_VALUE_PATTERN := BENCH FAIL APB registers after the APB reset: 0x02[48] reads

b1_case_fault: $$(B0_JSON) $$(B1_JSON) $$(SIM_MACRO_MODELS)
	@log=$(B1_BENCH_DIR)/case_fault/reset_tracking_b0.log; \
	rtl=$$($(call b1_design_files,$(B0_JSON),rtl)); \
	$(call b1_case_run,$$log,$$rtl,,$(B1_CASE)); \
	$(call b1_expect_fault,B1 CASE FAULT,$$log,$(B1_FAULT_PATTERN)); \
	log=$(B1_BENCH_DIR)/case_fault/reset_apb_b0.log; \
	$(call b1_case_run,$$log,$$rtl,,$(B1_SIGNOFF_RUN)); \
	lock=$$(grep -m 1 -E '$(B1_FAULT_PATTERN)' $$log); \
	if [ -z "$$lock" ]; then \
	    echo "B1 APB RUN FAULT FAIL: no lock failure in the case ($$log)"; exit 1; \
	fi; \
	echo "B1 APB RUN FAULT, in the case: $$lock"; \
	$(call b1_expect_fault,B1 APB RUN FAULT,$$log,$(B1_RESET_VALUE_PATTERN))

# LOOP CONFIGURATION PROBE
# The mutant leaves a core reset in the track state, so the loop runs on the core's reset copy of
# DLL_CFG and LOCK_CFG until the first ACQUIRE. No port shows this within the case, and the probe
# must.
B1_MUTANT_DIR := $(B1_BENCH_DIR)/loop_config_fault

b1_loop_config_fault: $$(B1_JSON) $(B1_LOOP_MUTANT) $$(SIM_MACRO_MODELS) $$(PROBE_DIR)/rtl_probes.sv
	@rm -rf $(B1_MUTANT_DIR)
	@mkdir -p $(B1_MUTANT_DIR)
	@cp -r $(B1_SOURCE_DIR)/rtl $(B1_MUTANT_DIR)/
	patch -p1 -s --no-backup-if-mismatch -d $(B1_MUTANT_DIR) < $(B1_LOOP_MUTANT)
	@log=$(B1_MUTANT_DIR)/reset_tracking.log; \
	rtl=$$($(call b1_design_files,$(B1_JSON),rtl) | sed 's|$(B1_SOURCE_DIR)/rtl/|$(B1_MUTANT_DIR)/rtl/|g'); \
	$(call b1_case_run,$$log,$$rtl,$(PROBE_DIR)/rtl_probes.sv,$(B1_CASE)); \
	$(call b1_expect_fault,B1 LOOP CONFIG FAULT,$$log,BENCH FAIL loop_config:)

# REFERENCE MODEL
# The unit tests of B1's patched model, the full code period at the reset settings among them.
b1_model_check: $$(B1_JSON)
	cd $(B1_SOURCE_DIR)/model && python3 -m unittest test_ranging_model

endif
