include tools/simulate.mk

.PHONY: scan_check xcheck xcheck_rtl xcheck_netlist overflow_check model_check model_long

CHECK_DIR = $(DESIGN_DIR)/checks
STAGE_NETLISTS := synth 3_place 4_cts 5_route 6_final
last_built = $(lastword $(foreach stage,$(1),$(if $(wildcard $(DESIGN_DIR)/$(stage).v),$(stage))))

# MACRO MODELS
# The kit's macro models print every access, and shift mode reaches the macros on most cycles, so
# the checks read copies with the messages turned off.
SIM_MACRO_MODELS = $(foreach macro,$(SRAM_MACROS),$(CHECK_DIR)/models/$(macro).v)
SIM_LIBRARIES = $(SIM_MACRO_MODELS) $(SIM_CELL_MODELS)

$(CHECK_DIR)/models/%.v: $(SRAM_DIR)/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# A run passes only when it exits 0 and prints its pass line.
# $(call run_check,NAME,PASS LINE,COMMAND)
define run_check
	@mkdir -p $(CHECK_DIR)
	@echo "$(1): $(CHECK_DIR)/$(1).log"
	@$(3) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	grep -v 'warning' $(CHECK_DIR)/$(1).log; \
	[ $$status -eq 0 ] && grep -q '^$(2)' $(CHECK_DIR)/$(1).log
endef

# SCAN SHIFT
SCAN_STAGE ?= $(or $(call last_built,$(filter-out synth,$(STAGE_NETLISTS))),3_place)
SCAN_NETLIST ?= $(DESIGN_DIR)/$(SCAN_STAGE).v
SCAN_CHAINS ?= $(DESIGN_DIR)/reports/scan_chains.txt

scan_check: $(SIM_MACRO_MODELS)
	@test -f $(SCAN_NETLIST) || { echo "SCAN SHIFT FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "SCAN SHIFT FAIL: no chain report $(SCAN_CHAINS)"; exit 1; }
	@echo "scan_check on $(SCAN_NETLIST) with $(SCAN_CHAINS)"
	$(call run_check,scan_check,SCAN SHIFT PASS,$(call simulate,scan_shift_tb,\
	    tests/scan/scan_shift_tb.sv $(SCAN_NETLIST),,$(SIM_LIBRARIES),+chains=$(SCAN_CHAINS)))

# FOUR-STATE RESET
# XCHECK_ARGS can set other reset lengths (+core_reset_ns=N +apb_reset_ns=N).
XCHECK_STAGE ?= $(or $(call last_built,$(STAGE_NETLISTS)),synth)
XCHECK_NETLIST ?= $(DESIGN_DIR)/$(XCHECK_STAGE).v
XCHECK_RTL_FILES ?= $(RTL_FILES)
XCHECK_RTL_INCLUDES ?= $(RTL_INCLUDES)
XCHECK_ARGS ?=

xcheck: xcheck_rtl xcheck_netlist

# The scan outputs are checked on the RTL only, since in a netlist they carry the last flop of
# each chain, which need not have a reset.
xcheck_rtl: $(SIM_MACRO_MODELS)
	@test -n "$(strip $(XCHECK_RTL_FILES))" || { echo "XCHECK FAIL: no RTL files"; exit 1; }
	$(call run_check,xcheck_rtl,XCHECK PASS,$(call simulate,reset_xcheck_tb,\
	    tests/xcheck/reset_xcheck_tb.sv $(XCHECK_RTL_FILES),$(XCHECK_RTL_INCLUDES),$(SIM_LIBRARIES),\
	    +check_scan_out $(XCHECK_ARGS)))

xcheck_netlist: $(SIM_MACRO_MODELS)
	@test -f $(XCHECK_NETLIST) || { echo "XCHECK FAIL: no netlist $(XCHECK_NETLIST)"; exit 1; }
	@echo "xcheck_netlist on $(XCHECK_NETLIST)"
	$(call run_check,xcheck_netlist,XCHECK PASS,$(call simulate,reset_xcheck_tb,\
	    tests/xcheck/reset_xcheck_tb.sv $(XCHECK_NETLIST),,$(SIM_LIBRARIES),$(XCHECK_ARGS)))

# PROFILE OVERFLOW
# The testbench's overflow run needs 65 dwells of 65,535 cycles to saturate a profile sum, far
# past the time that the sign-off bench allows, so it runs here on the RTL.
BENCH_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON)))

overflow_check: $(SIM_MACRO_MODELS)
	$(call run_check,overflow_check,BENCH PASS,$(call simulate,ranging_channel_tb,\
	    $(RTL_FILES) $(BENCH_FILES),$(RTL_INCLUDES),$(SIM_LIBRARIES),+test=overflow +period_ns=$(BENCH_PERIOD_NS)))

# REFERENCE MODEL
# The unit tests of the model and of the acquisition rule at the nominal and the 100 MHz words,
# then those of stepping B1's patched model with its full code period at the reset settings;
# model_long runs C4 over every start state.
model_check:
	cd model && python3 -m unittest test_ranging_model test_speed_grade
	$(MAKE) --no-print-directory b1_model_check

model_long:
	cd model && LONG_RUNS=1 python3 -m unittest test_ranging_model.NominalWordTest
