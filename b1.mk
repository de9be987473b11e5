# COMPACT STEPPING B1 (release 3.2)
# B0's base with new reset values of DLL_CFG and LOCK_CFG and ID version 2, changed in metal only:
# an ECO on B0's routed database that rewires spare cells on met1 to met3 and their vias. The
# sources are B0's with the patches in eco/b1 applied on top.
B1 := $(DESIGN)_compact_b1
B1_DIR ?= build/$(B1)
B1_SOURCE_DIR = $(B1_DIR)/src
B1_JSON = $(B1_DIR)/design.json
B1_CONFIG := signoff/$(B1).toml
B1_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/b1/*.patch))
B1_BENCH_RUNS := +test=reset_tracking

.PHONY: b1_sources

ifeq ($(DESIGN_DIR),$(RELEASE_DIR))

# PATCHED SOURCES
# The new testbench case joins the sign-off bench's runs in B1's design description.
b1_sources_INPUTS := $(B1_PATCHES) $(ECO_SOURCES) $(RELEASE_JSON)
b1_sources_SETTINGS := $(B1_BENCH_RUNS)

$(B1_JSON): $(STAMP_DIR)/b1_sources.sha
	$(call patched_sources,$(B1_SOURCE_DIR),$(B1_PATCHES),$@)
	python3 -c 'import json, sys; \
	design = json.load(open(sys.argv[1])); \
	design["bench"]["plusargs"] += sys.argv[2:]; \
	json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(B1_BENCH_RUNS)

b1_sources: $(B1_JSON)

endif
