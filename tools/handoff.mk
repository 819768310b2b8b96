# HAND-OFF VIEWS
# GDS, abstracts, netlists, parasitics, the partition's timing views,
# stand-alone constraints, pin orders and the lane report of both levels,
# collected in one folder. HANDOFF_SECTION and HANDOFF_TOP name the final
# layouts, both those of ECO 5. Left at the flow's own folders, those are brought up to date
# first; other folders are taken as they are, for example
#   make handoff HANDOFF_SECTION=DIR HANDOFF_TOP=DIR HANDOFF=OUT
# Logs and figures of the sessions go to HANDOFF_WORK beside the folder.
HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_SECTION ?= $(ECO5_SECTION_LAYOUT)
HANDOFF_TOP ?= $(ECO5_LAYOUT)
HANDOFF_SDC ?= constraints
HANDOFF_SIGNOFF_SECTION ?= build/signoff/rx_section_eco5
HANDOFF_SIGNOFF_TOP ?= build/signoff/rizhao_rx_eco5
CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := rx_section rizhao_rx
HANDOFF_TIMEOUT := timeout 1800

# KIT FILES
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_TECH_LEF := $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef
HANDOFF_KIT_LEFS := $(HANDOFF_TECH_LEF) $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
HANDOFF_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
HANDOFF_KIT_slow := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(HANDOFF_SRAM_LIB)_slow_1p08V_125C.lib
HANDOFF_KIT_typ := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(HANDOFF_SRAM_LIB)_typ_1p20V_25C.lib
HANDOFF_KIT_fast := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(HANDOFF_SRAM_LIB)_fast_1p32V_m55C.lib

# $(call handoff_libs,LEVEL,CORNER): the kit's views and, at the top, the
# partition's delivered view.
handoff_libs = $(HANDOFF_KIT_$(2)) $(if $(filter rizhao_rx,$(1)),$(HANDOFF)/rx_section_$(2).lib)
handoff_layout = $(if $(filter rx_section,$(1)),$(HANDOFF_SECTION),$(HANDOFF_TOP))
handoff_lefs = $(HANDOFF_KIT_LEFS) $(if $(filter rizhao_rx,$(1)),$(HANDOFF)/rx_section.lef)
handoff_signoff = $(if $(filter rx_section,$(1)),$(HANDOFF_SIGNOFF_SECTION),$(HANDOFF_SIGNOFF_TOP))

# $(call handoff_session,LOG,COMMAND) runs a session and shows the end of
# its log when it fails.
handoff_session = $(HANDOFF_TIMEOUT) $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }

HANDOFF_BUILD := $(if $(filter $(ECO5_SECTION_LAYOUT)/$(ECO5_LAYOUT),$(HANDOFF_SECTION)/$(HANDOFF_TOP)),\
	layout-section section-views layout-top-final layout-top-corners eco1-layout eco2-layout eco3-layout eco4-layout eco5-layout)

.PHONY: handoff handoff-check handoff-timing

handoff: $(HANDOFF_BUILD)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(HANDOFF_SECTION)/final.gds $(HANDOFF)/rx_section.gds
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF)/rizhao_rx.gds
	cp $(HANDOFF_SECTION)/rx_section.lef $(HANDOFF)/
	@echo "NETLISTS AND THE TOP'S ABSTRACT"
	DESIGN=rx_section LAYOUT_DIR=$(HANDOFF_SECTION) HANDOFF_DIR=$(HANDOFF) WRITE_LEF=0 \
		$(call handoff_session,rx_section_netlist,$(LAYPNR) -exit flow/handoff.tcl)
	DESIGN=rizhao_rx LAYOUT_DIR=$(HANDOFF_TOP) HANDOFF_DIR=$(HANDOFF) WRITE_LEF=1 \
		$(call handoff_session,rizhao_rx_netlist,$(LAYPNR) -exit flow/handoff.tcl)
	@echo "PARASITICS"
	$(foreach level,$(HANDOFF_LEVELS),\
		DESIGN=$(level) LAYOUT_DIR=$(call handoff_layout,$(level)) SPEF_DIR=$(HANDOFF) \
		LEFS="$(HANDOFF_KIT_LEFS) $(if $(filter rizhao_rx,$(level)),$(HANDOFF_SECTION)/rx_section.lef)" \
		TECH_LEF=$(HANDOFF_TECH_LEF) RCX_RULES=$(HANDOFF_RCX_RULES) \
		$(call handoff_session,$(level)_spef,$(OPENROAD) -no_splash -no_init -threads 4 -exit flow/handoff_spef.tcl);)
	@echo "PARTITION TIMING VIEWS"
	$(foreach corner,$(CORNERS),\
		PARTITION_DIR=$(HANDOFF_SECTION) CORNER=$(corner) LIBS="$(firstword $(HANDOFF_KIT_$(corner)))" \
		SDC_FILE=$(HANDOFF_SDC)/rx_section.func.sdc TREE_COPY=$(HANDOFF_TOP)/rx_section_slow_tree.lib \
		VIEW_OUT=$(HANDOFF)/rx_section_$(corner).lib FIGURES_OUT=$(HANDOFF_WORK)/clock_$(corner).csv \
		$(call handoff_session,rx_section_$(corner)_view,$(LAYPNR) -exit flow/handoff_lib.tcl);)
	@echo "CONSTRAINTS"
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
		DESIGN=$(level) LAYOUT_DIR=$(call handoff_layout,$(level)) SPEF_DIR=$(HANDOFF) CORNER=$(corner) \
		SDC_FILE=$(HANDOFF_SDC)/$(level).$(mode).sdc SDC_OUT=$(HANDOFF)/$(level).$(mode).$(corner).sdc \
		LIBS_$(corner)="$(call handoff_libs,$(level),$(corner))" \
		LEFS="$(HANDOFF_KIT_LEFS) $(if $(filter rizhao_rx,$(level)),$(HANDOFF_SECTION)/rx_section.lef)" \
		$(call handoff_session,$(level)_$(mode)_$(corner)_sdc,$(OPENROAD) -no_splash -no_init -threads 4 -exit flow/handoff_sdc.tcl) && \
		python3 checks/handoff_sdc.py $(HANDOFF_SDC)/$(level).$(mode).sdc $(HANDOFF)/$(level).$(mode).$(corner).sdc || exit 1;)))
	@echo "PIN ORDERS"
	python3 flow/pin_order.py $(HANDOFF_SECTION)/final.def $(HANDOFF)/rx_section.pins.csv
	python3 flow/pin_order.py $(HANDOFF_TOP)/final.def $(HANDOFF)/rizhao_rx.pins.csv
	@echo "LANE REPORT"
	python3 checks/clock_report.py --matches $(LANE_REPORT) --layouts rx_section=$(HANDOFF_SECTION) rizhao_rx=$(HANDOFF_TOP) \
		|| $(MAKE) --no-print-directory clock-report CLOCK_SECTION_DIR=$(HANDOFF_SECTION) CLOCK_TOP_DIR=$(HANDOFF_TOP) \
			CLOCK_OUT=$(HANDOFF_WORK)/clocks
	python3 checks/clock_report.py --matches $(LANE_REPORT) --layouts rx_section=$(HANDOFF_SECTION) rizhao_rx=$(HANDOFF_TOP)
	cp $(LANE_REPORT) $(HANDOFF)/lane_report.rst
	ls $(HANDOFF)
	$(MAKE) --no-print-directory handoff-check

# VIEWS AS AN INTEGRATOR READS THEM
# Every view must be there and not empty. The abstracts are read in one
# session and each timing view in a session of its own, and what the tools
# see of them is judged against the ports' constraints and the clock tree
# latency that the top was built against.
handoff-check:
	mkdir -p $(HANDOFF_WORK)
	python3 checks/handoff_views.py $(HANDOFF)
	CHECK_KIT_LEFS="$(HANDOFF_KIT_LEFS)" CHECK_LEFS="$(HANDOFF)/rx_section.lef $(HANDOFF)/rizhao_rx.lef" CHECK_LIBS= \
		CHECK_OUT=$(HANDOFF_WORK)/read_lef.tsv $(call handoff_session,read_lef,$(LAYPNR) -exit checks/handoff_read.tcl)
	$(foreach corner,$(CORNERS),\
		CHECK_KIT_LEFS= CHECK_LEFS= CHECK_LIBS=$(HANDOFF)/rx_section_$(corner).lib CHECK_OUT=$(HANDOFF_WORK)/read_$(corner).tsv \
		$(call handoff_session,read_$(corner),$(LAYPNR) -exit checks/handoff_read.tcl);)
	python3 checks/handoff_read.py $(HANDOFF_WORK)/read_lef.tsv $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/read_$(corner).tsv) \
		--views $(HANDOFF) --figures $(HANDOFF_WORK) --tree-figures $(HANDOFF_TOP)/partition_clock.tcl \
		--tree-copy $(HANDOFF_TOP)/rx_section_slow_tree.lib --out $(HANDOFF_WORK)/read.txt

# TIMING OF THE HAND-OFF VIEWS
# Each level, mode and corner is timed from the delivered netlist, SPEF and
# constraints alone (at the top with the partition's delivered views), one
# session each as sign-off times them, and compared with the sign-off runs
# named by HANDOFF_SIGNOFF_SECTION and HANDOFF_SIGNOFF_TOP. The target fails
# if a worst setup or hold slack differs by more than 5 ps, or if a run read
# another layout or other constraints.
HANDOFF_TIMING_CORNERS := slow fast
HANDOFF_TIMING_OUT := $(HANDOFF_WORK)/timing

handoff-timing:
	rm -rf $(HANDOFF_TIMING_OUT); mkdir -p $(HANDOFF_TIMING_OUT)
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
		CHECK_LEFS="$(call handoff_lefs,$(level))" CHECK_LIBS="$(call handoff_libs,$(level),$(corner))" \
		CHECK_NETLIST=$(HANDOFF)/$(level).v CHECK_TOP=$(level) CHECK_SDC=$(HANDOFF)/$(level).$(mode).$(corner).sdc \
		CHECK_SPEF=$(HANDOFF)/$(level)_$(corner).spef CHECK_MODE=$(mode) CHECK_CORNER=$(corner) \
		CHECK_OUT=$(HANDOFF_TIMING_OUT)/$(level)_$(mode)_$(corner).csv \
		$(call handoff_session,timing/$(level)_$(mode)_$(corner),$(OPENROAD) -no_splash -no_init -threads 4 -exit checks/handoff_timing.tcl);)))
	python3 checks/handoff_timing.py $(HANDOFF_TIMING_OUT)/*.csv \
		--signoff rx_section=$(HANDOFF_SIGNOFF_SECTION) rizhao_rx=$(HANDOFF_SIGNOFF_TOP) \
		--expect rx_section:$(ECO5_SECTION_LAYOUT)/final.def=$(HANDOFF_SECTION)/final.def \
			rizhao_rx:$(ECO5_LAYOUT)/final.def=$(HANDOFF_TOP)/final.def \
			$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
				$(level):constraints/$(level).$(mode).sdc=$(HANDOFF_SDC)/$(level).$(mode).sdc)) \
			$(foreach corner,$(CORNERS),rizhao_rx:$(ECO5_SECTION_LAYOUT)/rx_section_$(corner).lib=$(HANDOFF_SECTION)/rx_section_$(corner).lib) \
		--out $(HANDOFF_TIMING_OUT)/comparison.csv
