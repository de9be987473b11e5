# HANDOFF
# Views for chip integration, built from the final layout. Every timing session loads one corner,
# since a view written with several corners loaded mixes them.
HANDOFF_DIR = $(DESIGN_DIR)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES ?= func shift
HANDOFF_LIB_ss = $(LIB_SLOW)
HANDOFF_LIB_tt = $(LIB_TYPICAL)
HANDOFF_LIB_ff = $(LIB_FAST)
PYTHON_EXE ?= /opt/eda/bin/python3
KIT_LAYERS = $(PLATFORM_DIR)/sky130hd.lyt
export HANDOFF_DIR

# The slow corner's constraints carry the plain names.
handoff_sdc = $(HANDOFF_DIR)/$(DESIGN)_$(1)$(if $(filter-out ss,$(2)),_$(2)).sdc
# The kit's name of a corner, as sign-off uses it (ss_100C_1v60).
corner_name = $(patsubst sky130_fd_sc_hd__%,%,$(basename $(notdir $(HANDOFF_LIB_$(1)))))

HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(mode),$(corner))))
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_LATENCIES = $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_DIR)/handoff_latency_$(corner).txt)

# $(call handoff_session,LOG NAME,COMMAND)
define handoff_session
	@echo "handoff $(1): $(LOG_DIR)/handoff_$(1).log"
	@$(2) > $(LOG_DIR)/handoff_$(1).log 2>&1 || { tail -n 40 $(LOG_DIR)/handoff_$(1).log; exit 1; }

endef

# PARASITICS
# The open extractor, with sign-off's rules and cut resistances, gives the SPEF that sign-off timed.
# The router's own extraction moved port slacks by up to 0.13 ns against it.
handoff_parasitics_INPUTS = flow/extract.tcl $(FLOW_SETTINGS) $(DESIGN_DIR)/6_final.def \
                            $(TECH_LEF) $(SC_LEF) $(VIEW_FILES)

$(HANDOFF_SPEFS) &: $(STAMP_DIR)/handoff_parasitics.sha
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,parasitics_$(corner),\
	    EXTRACT_CORNER=$(corner) EXTRACT_DEF=$(DESIGN_DIR)/6_final.def EXTRACT_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef \
	    openroad -no_splash -exit -threads $(THREADS) flow/extract.tcl))

# CONSTRAINTS
# Each mode at each corner, with the port budgets resolved against that corner's routed tree.
handoff_sdc_INPUTS = scripts/handoff_sdc.tcl scripts/handoff_clock.tcl $(FLOW_SETTINGS) $(DESIGN_DIR)/6_final.odb \
                     $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE) $(HANDOFF_SPEFS) $(VIEW_FILES)
handoff_sdc_SETTINGS = $(PNR_VERSION)

$(HANDOFF_SDCS) &: $(STAMP_DIR)/handoff_sdc.sha
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,sdc_$(mode)_$(corner),\
	    HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_SDC_OUTPUT=$(call handoff_sdc,$(mode),$(corner)) \
	    $(PNR) $(PNR_FLAGS) scripts/handoff_sdc.tcl)))

# TIMING VIEWS, ABSTRACT AND CLOCK LATENCY
handoff_INPUTS = flow/handoff.tcl scripts/handoff_clock.tcl $(FLOW_SETTINGS) $(DESIGN_DIR)/6_final.odb \
                 $(HANDOFF_SPEFS) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,func,$(corner))) $(VIEW_FILES)
handoff_SETTINGS = $(PNR_VERSION)

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_LIBS) $(HANDOFF_LATENCIES) &: $(STAMP_DIR)/handoff.sha
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(corner),\
	    HANDOFF_CORNER=$(corner) HANDOFF_VIEW_SDC=$(call handoff_sdc,func,$(corner)) $(PNR) $(PNR_FLAGS) flow/handoff.tcl))

$(HANDOFF_DIR)/$(DESIGN)_clock_latency.txt: $(HANDOFF_LATENCIES)
	@{ echo "# Clock arrivals in ns, with the input driver of the constraints and without the OCV derates."; \
	   echo "# Registers count with their active edge, and macros with the rising edge at clk0."; \
	   echo "corner clock     registers    mean earliest  latest macros earliest latest"; \
	   cat $^; } > $@
	@cat $@

# LAYOUT AND NETLIST
# The ECO streams its GDS in the hand-off form, so the file that sign-off's decks read is delivered
# as it is (HANDOFF_GDS=signed). The release's hand-off GDS leaves out the flow's blockage markings
# and draws the boundary without the keep-out.
KEEPOUT_UM := $(shell sed -n 's/^set keepout_size *\([0-9.]*\).*/\1/p' flow/setup.tcl)
HANDOFF_GDS ?= converted

# The copies follow their sources' content: a make of a level's folder is told never to remake the
# layout (-o), and then no rule that waits on the layout's date runs again.
ifeq ($(HANDOFF_GDS),signed)
handoff_gds_INPUTS := $(DESIGN_DIR)/6_final.gds

$(HANDOFF_DIR)/$(DESIGN).gds: $(STAMP_DIR)/handoff_gds.sha
	@mkdir -p $(HANDOFF_DIR)
	cp $(DESIGN_DIR)/6_final.gds $@
else
handoff_gds_INPUTS := $(DESIGN_DIR)/6_final.gds scripts/handoff_gds.py flow/setup.tcl

$(HANDOFF_DIR)/$(DESIGN).gds: $(STAMP_DIR)/handoff_gds.sha
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON_EXE) scripts/handoff_gds.py --input $(DESIGN_DIR)/6_final.gds --output $(@:.gds=.tmp.gds) \
	    --layer-map $(KIT_LAYERS) --keepout $(KEEPOUT_UM)
	mv $(@:.gds=.tmp.gds) $@
endif

handoff_netlist_INPUTS := $(DESIGN_DIR)/6_final.v

$(HANDOFF_DIR)/$(DESIGN).v: $(STAMP_DIR)/handoff_netlist.sha
	@mkdir -p $(HANDOFF_DIR)
	cp $(DESIGN_DIR)/6_final.v $@

# Placement writes the chain order, and later stages keep it. A metal fix that stores registers
# inverted marks them, since they shift in and capture the complement.
HANDOFF_INVERTED ?=

# The chain report comes with the layout's database, which stands for it among the inputs.
handoff_chains_INPUTS := $(DESIGN_DIR)/6_final.odb $(HANDOFF_INVERTED)

$(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt: $(STAMP_DIR)/handoff_chains.sha
	@mkdir -p $(HANDOFF_DIR)
	@test -f $(DESIGN_DIR)/reports/scan_chains.txt || { echo "no $(DESIGN_DIR)/reports/scan_chains.txt"; exit 1; }
ifeq ($(HANDOFF_INVERTED),)
	cp $(DESIGN_DIR)/reports/scan_chains.txt $@
else
	@awk 'NR == FNR { inverted[$$1] = 1; next } { key = $$1; gsub(/\\/, "", key); marked += (key in inverted); \
	      print (key in inverted) ? $$0 "  inverted" : $$0 } \
	      END { if (marked != length(inverted)) { print "scan chains: " marked " of " length(inverted) " inverted flops found" > "/dev/stderr"; exit 1 } }' \
	    $(HANDOFF_INVERTED) $(DESIGN_DIR)/reports/scan_chains.txt > $@
endif

# SKEW SCHEDULE
# The skew check writes the schedule and its results at ss and ff into the hand-off folder. The
# files carry the result either way, and make signoff fails on a miss.
HANDOFF_SCHEDULE = $(HANDOFF_DIR)/$(DESIGN)_skew_schedule.txt \
                   $(foreach corner,ss ff,$(HANDOFF_DIR)/$(DESIGN)_skew_check_$(corner).txt)

$(HANDOFF_SCHEDULE) &: $(DESIGN_DIR)/6_final.odb $(HANDOFF_SPEFS) $(SKEW_SCHEDULE) scripts/check_skew.tcl
	-@$(MAKE) --no-print-directory $(STAGE_GUARD) skew_check SKEW_CHECK_OUT=$(HANDOFF_DIR)
	@for file in $(HANDOFF_SCHEDULE); do test -f $$file || { echo "no $$file"; exit 1; }; done

HANDOFF_FILES = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
                $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/$(DESIGN)_clock_latency.txt \
                $(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt $(HANDOFF_SCHEDULE)

# SPARE MAP
# A base with spare cells hands over their map: each spare's instance, kind, place, cluster, tie and
# clock nets, and chain place.
ifeq ($(SPARES),1)
HANDOFF_FILES += $(HANDOFF_DIR)/$(DESIGN)_spare_map.tsv

spare_map_handoff_INPUTS := $(DESIGN_DIR)/6_final.odb scripts/spare_map.tcl flow/spares.tcl $(SPARE_USED)
spare_map_handoff_SETTINGS := $(HANDOFF_DIR)/$(DESIGN)_spare_map.tsv

$(HANDOFF_DIR)/$(DESIGN)_spare_map.tsv: $(STAMP_DIR)/spare_map_handoff.sha
	@mkdir -p $(HANDOFF_DIR)
	@$(MAKE) --no-print-directory $(STAGE_GUARD) spare_map SPARE_MAP_DB=$(DESIGN_DIR)/6_final.odb SPARE_MAP=$@ \
	    SPARE_MAP_STAMP=spare_map_handoff
endif

# MASK LIST
# A metal fix hands over the layers that its GDS changes against the released base.
ifeq ($(HANDOFF_MASK_LIST),1)
HANDOFF_FILES += $(HANDOFF_DIR)/$(DESIGN)_mask_list.txt
endif

handoff_views: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# HANDOFF CHECKS
.PHONY: handoff_sdc_check handoff_abstract_check

# A clean timer session on the hand-off views alone must give sign-off's port slacks within the
# tolerance, in both modes. SIGNOFF_RUN is the sign-off output folder whose timing is compared.
SIGNOFF_RUN ?= build/signoff/$(DESIGN)
PORT_CHECK_CORNERS ?= ss ff
PORT_CHECK_TOLERANCE_PS ?= 5
PORT_CHECK_SDC_DIR ?= $(HANDOFF_DIR)

# $(call port_check,MODE,CORNER)
port_check = CHECK_LIBS="$(HANDOFF_LIB_$(2)) $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro)_$(2).lib)" \
    CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(2).spef \
    CHECK_SDC=$(PORT_CHECK_SDC_DIR)/$(notdir $(call handoff_sdc,$(1),$(2))) \
    CHECK_REPORT=$(SIGNOFF_RUN)/timing/$(1)/$(call corner_name,$(2))/sta.tsv \
    CHECK_TOLERANCE_PS=$(PORT_CHECK_TOLERANCE_PS) DESIGN=$(DESIGN) \
    sta -no_splash -threads $(THREADS) -exit scripts/check_port_slacks.tcl > $(LOG_DIR)/port_check_$(1)_$(2).log 2>&1; \
    status=$$?; echo "$(1) $(2): $$(tail -n 1 $(LOG_DIR)/port_check_$(1)_$(2).log)"; \
    [ $$status -eq 0 ] && tail -n 1 $(LOG_DIR)/port_check_$(1)_$(2).log | grep -q '^PORT SLACK PASS' \
    || failed="$$failed $(1)/$(2)";

handoff_sdc_check: $(HANDOFF_SDCS) $(HANDOFF_SPEFS) $(HANDOFF_DIR)/$(DESIGN).v $(VIEW_FILES) scripts/check_port_slacks.tcl
	@mkdir -p $(LOG_DIR); failed=""; \
	$(foreach corner,$(PORT_CHECK_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call port_check,$(mode),$(corner)))) \
	if [ -n "$$failed" ]; then echo "port slack check failed:$$failed (tables in $(LOG_DIR)/port_check_*.log)"; exit 1; fi

# The abstract and the GDS against the netlist's ports, the pin plan and the specification's
# keep-out of 300 by 300 um.
ABSTRACT_CHECK_LEF ?= $(HANDOFF_DIR)/$(DESIGN).lef
ABSTRACT_CHECK_GDS ?= $(HANDOFF_DIR)/$(DESIGN).gds

handoff_abstract_check: $(ABSTRACT_CHECK_LEF) $(ABSTRACT_CHECK_GDS) $(HANDOFF_DIR)/$(DESIGN).v scripts/check_abstract.py
	$(PYTHON_EXE) scripts/check_abstract.py --lef $(ABSTRACT_CHECK_LEF) --gds $(ABSTRACT_CHECK_GDS) \
	    --netlist $(HANDOFF_DIR)/$(DESIGN).v --design $(DESIGN) --layer-map $(KIT_LAYERS) --keepout 300
