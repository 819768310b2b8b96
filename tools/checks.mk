# PROJECT CHECKS
# Included by the root Makefile. The scripts stand in checks/ and tests/, and
# these rules run them with the team's tools. Outputs go to build/checks/.

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= laypnr
CHECKS_OUT := build/checks
CHECK_TIMEOUT := timeout 1800
CHECK_THREADS := 4

# LIBRARIES AND MODELS
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# SECTION_CHECK_DIR and SECTION_CHECK_NETLIST can name an ECO's partition.
SECTION_CHECK_DIR ?= build/rx_section/layout
SECTION_CHECK_NETLIST ?= build/rx_section/synth/rx_section.v
CHECK_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(SECTION_CHECK_DIR)/rx_section.lef
# The cells' Liberty is the flow platform's, which the layout and sign-off
# read too. The kit's own copy is a later revision whose input capacitances
# put the top's longest paths 0.3 ns behind sign-off's figures.
CHECK_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CHECK_LIBS_slow := $(CHECK_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
CHECK_LIBS_fast := $(CHECK_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
CHECK_CORNERS := slow fast
CHECK_MODES := func shift
SRAM_MODELS := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RC_SETTINGS := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# LAYOUT FILES
# The newest database of a level is final.odb once the flow has finished,
# else the stage from placement on that was written last. A level has a
# clock tree once its cts stage has run.
# TOP_CHECK_DIR can name the layout of an ECO on the top, and
# TOP_CHECK_NETLIST its synthesized netlist.
TOP_CHECK_DIR ?= build/rizhao_rx/layout
TOP_CHECK_NETLIST ?= build/rizhao_rx/synth/rizhao_rx.v
level_layout = $(if $(filter rizhao_rx,$(1)),$(TOP_CHECK_DIR),$(SECTION_CHECK_DIR))
PRE_PLACE_STAGES := floorplan macros pins scan_swap pdn
latest_db = $(or $(wildcard $(call level_layout,$(1))/final.odb),$(firstword $(shell ls -t $(call level_layout,$(1))/[0-9]*_*.odb 2>/dev/null \
	| grep -v -E '/[0-9]+_($(subst $(eval) ,|,$(PRE_PLACE_STAGES)))\.odb$$')))
has_tree = $(if $(wildcard $(call level_layout,$(1))/final.odb $(call level_layout,$(1))/*_cts.odb),1,0)
final_spef = $(call level_layout,$(1))/final_$(2).spef
final_spefs = $(foreach corner,$(CHECK_CORNERS),$(call final_spef,$(1),$(corner)))
has_final = $(and $(wildcard $(call level_layout,$(1))/final.odb),$(if $(filter-out $(wildcard $(call final_spefs,$(1))),$(call final_spefs,$(1))),,yes))

# $(call layout_netlist,DB,NETLIST[,SPEF]) writes a level's netlist, and
# with SPEF also parasitics estimated from its placement.
layout_netlist = test -n "$(1)" && mkdir -p $(dir $(2)) && \
	LAYOUT_DB=$(1) NETLIST_OUT=$(2) $(if $(3),SPEF_OUT=$(3) CHECK_LIBS="$(CHECK_LIBS_slow)" RC_SETTINGS=$(RC_SETTINGS)) \
	$(CHECK_TIMEOUT) $(LAYPNR) -exit checks/layout_views.tcl > $(2).log 2>&1 || { echo "no netlist from '$(1)'"; tail -20 $(2).log; exit 1; }

.PHONY: scan-sim scan-sim-section scan-sim-top clock-report flat-timing utilization xprop xprop-netlist

# SCAN SHIFT
SCAN_OUT := $(CHECKS_OUT)/scan
SCAN_CELLS := $(SCAN_OUT)/cells.v
# The trace must cover the longest chain and 200 bits after it.
SCAN_CYCLES := 3000

# The kit's cells as Verilog from Liberty. The clock gate has no function
# there, so it comes from the bench's own model.
$(SCAN_CELLS): $(firstword $(CHECK_LIBS_slow))
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

scan-sim: scan-sim-section scan-sim-top

scan-sim-section: $(SCAN_CELLS)
	$(call layout_netlist,$(call latest_db,rx_section),$(SCAN_OUT)/rx_section.v)
	printf '%s\n' $(SCAN_CELLS) tb/cells/sg13g2_slgcp_1.sv $(SCAN_OUT)/rx_section.v tests/scan/scan_shift_tb.sv > $(SCAN_OUT)/section.f
	$(CHECK_TIMEOUT) poppy sim -f $(SCAN_OUT)/section.f --top scan_shift_tb --threads $(CHECK_THREADS) \
		+cycles=$(SCAN_CYCLES) +trace=$(SCAN_OUT)/section_trace.txt > $(SCAN_OUT)/section_sim.log 2>&1 || { tail -20 $(SCAN_OUT)/section_sim.log; exit 1; }
	python3 checks/scan_chains.py $(SCAN_OUT)/section_trace.txt --netlist $(SCAN_OUT)/rx_section.v \
		--log $(SECTION_CHECK_DIR)/*.log --report $(SCAN_OUT)/rx_section.txt

# At the top the partitions come in as their own netlist.
scan-sim-top: $(SCAN_CELLS)
	$(call layout_netlist,$(call latest_db,rx_section),$(SCAN_OUT)/rx_section.v)
	$(call layout_netlist,$(call latest_db,rizhao_rx),$(SCAN_OUT)/rizhao_rx.v)
	printf '%s\n' $(SCAN_CELLS) tb/cells/sg13g2_slgcp_1.sv $(SRAM_MODELS) $(SCAN_OUT)/rx_section.v $(SCAN_OUT)/rizhao_rx.v \
		tests/scan/scan_shift_tb.sv > $(SCAN_OUT)/top.f
	$(CHECK_TIMEOUT) poppy sim -f $(SCAN_OUT)/top.f -DTOP -DFUNCTIONAL --top scan_shift_tb --threads $(CHECK_THREADS) \
		+cycles=$(SCAN_CYCLES) +trace=$(SCAN_OUT)/top_trace.txt > $(SCAN_OUT)/top_sim.log 2>&1 || { tail -20 $(SCAN_OUT)/top_sim.log; exit 1; }
	python3 checks/scan_chains.py $(SCAN_OUT)/top_trace.txt --netlist $(SCAN_OUT)/rizhao_rx.v \
		--log $(TOP_CHECK_DIR)/*.log --section-log $(SECTION_CHECK_DIR)/*.log --report $(SCAN_OUT)/rizhao_rx.txt

# TIMING VIEWS
# $(call flat_views,LEVEL,DIR,FROM) writes into DIR the netlist and the SPEF
# of each corner of a level: from its final database and extracted
# parasitics, or, with FROM latest, from its newest database with placement
# estimates.
flat_views = $(if $(filter latest,$(3)),\
	$(call layout_netlist,$(call latest_db,$(1)),$(2)/$(1).v,$(2)/$(1).spef) && \
	for corner in $(CHECK_CORNERS); do cp $(2)/$(1).spef $(2)/$(1)_$$corner.spef; done,\
	$(call layout_netlist,$(wildcard $(call level_layout,$(1))/final.odb),$(2)/$(1).v) && \
	for corner in $(CHECK_CORNERS); do cp $(call level_layout,$(1))/final_$$corner.spef $(2)/$(1)_$$corner.spef \
		|| { echo "missing $(1) parasitics at $$corner"; exit 1; }; done)
flat_tree = $(if $(filter latest,$(2)),$(call has_tree,$(1)),1)

# $(call flat_env,DIR,LEVEL,MODE,CORNER,FROM) reads LEVEL flat from DIR. At
# the top each section instance takes the partition's netlist and SPEF.
flat_env = CHECK_LIBS="$(CHECK_LIBS_$(4))" CHECK_TOP=$(2) CHECK_SDC=constraints/$(2).$(3).sdc CHECK_MODE=$(3) CHECK_CORNER=$(4) \
	$(if $(filter rizhao_rx,$(2)),\
		CHECK_NETLISTS="$(1)/rizhao_rx.v $(1)/rx_section.v" CHECK_TREE=$(call flat_tree,rizhao_rx,$(5)) \
		CHECK_SPEFS="- $(1)/rizhao_rx_$(4).spef $(foreach s,0 1 2 3,u_section$(s) $(1)/rx_section_$(4).spef)" \
		CHECK_PARTITION=rx_section CHECK_PARTITION_SDC=constraints/rx_section.$(3).sdc,\
		CHECK_NETLISTS="$(1)/rx_section.v" CHECK_TREE=$(call flat_tree,rx_section,$(5)) CHECK_SPEFS="- $(1)/rx_section_$(4).spef")

# FLAT TIMING
# Each level is timed flat, the top with its partitions, in both modes at
# both corners, one session each.
FLAT_OUT := $(CHECKS_OUT)/flat
FLAT_LEVELS ?= rx_section rizhao_rx
FLAT_FROM ?= final

flat-timing:
	rm -rf $(FLAT_OUT); mkdir -p $(FLAT_OUT)
	$(call flat_views,rx_section,$(FLAT_OUT),$(FLAT_FROM))
	$(if $(filter rizhao_rx,$(FLAT_LEVELS)),$(call flat_views,rizhao_rx,$(FLAT_OUT),$(FLAT_FROM)))
	$(foreach level,$(FLAT_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
		$(call flat_env,$(FLAT_OUT),$(level),$(mode),$(corner),$(FLAT_FROM)) CHECK_OUT=$(FLAT_OUT)/$(level)_$(mode)_$(corner).csv \
		$(CHECK_TIMEOUT) $(LAYPNR) -exit checks/flat_timing.tcl > $(FLAT_OUT)/$(level)_$(mode)_$(corner).log 2>&1 \
		|| { tail -20 $(FLAT_OUT)/$(level)_$(mode)_$(corner).log; exit 1; };)))
	python3 checks/flat_timing.py $(FLAT_OUT) --levels $(FLAT_LEVELS) --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) \
		--note "$(FLAT_FROM) layout files"

# CLOCK REPORT
# Flat at the top once both levels have their final files. Until then the
# partition alone, from its final files or else its newest database, with
# ideal clocks before its tree is built. CLOCK_SECTION_DIR and CLOCK_TOP_DIR
# can name other final layouts. With all 16 lanes the report also writes
# the lane report, which names the layouts that it comes from.
CLOCK_OUT := $(CHECKS_OUT)/clocks
CLOCK_SECTION_DIR ?= $(SECTION_CHECK_DIR)
CLOCK_TOP_DIR ?= $(TOP_CHECK_DIR)
LANE_REPORT ?= doc/lane_report.rst
clock_dir = $(if $(filter rx_section,$(1)),$(CLOCK_SECTION_DIR),$(CLOCK_TOP_DIR))
clock_spefs = $(foreach corner,$(CHECK_CORNERS),$(call clock_dir,$(1))/final_$(corner).spef)
clock_final = $(and $(wildcard $(call clock_dir,$(1))/final.odb),$(if $(filter-out $(wildcard $(call clock_spefs,$(1))),$(call clock_spefs,$(1))),,yes))
clock_views = $(if $(filter latest,$(3)),$(call flat_views,$(1),$(2),latest),\
	$(call layout_netlist,$(wildcard $(call clock_dir,$(1))/final.odb),$(2)/$(1).v) && \
	for corner in $(CHECK_CORNERS); do cp $(call clock_dir,$(1))/final_$$corner.spef $(2)/$(1)_$$corner.spef \
		|| { echo "missing $(1) parasitics at $$corner"; exit 1; }; done)
CLOCK_LEVEL ?= $(if $(and $(call clock_final,rizhao_rx),$(call clock_final,rx_section)),rizhao_rx,rx_section)
CLOCK_FROM ?= $(if $(call clock_final,rx_section),final,latest)
CLOCK_NOTE := $(CLOCK_LEVEL), $(if $(filter final,$(CLOCK_FROM)),final databases with extracted parasitics,$(notdir $(call latest_db,$(CLOCK_LEVEL))) with placement-estimated parasitics), $(if $(filter 1,$(call has_tree,$(CLOCK_LEVEL))),propagated clocks,ideal clocks)
CLOCK_RST = $(if $(and $(filter rizhao_rx,$(CLOCK_LEVEL)),$(filter final,$(CLOCK_FROM))),\
	--rst $(LANE_REPORT) --layouts rx_section=$(CLOCK_SECTION_DIR) rizhao_rx=$(CLOCK_TOP_DIR))

clock-report:
	rm -rf $(CLOCK_OUT); mkdir -p $(CLOCK_OUT)
	$(call clock_views,rx_section,$(CLOCK_OUT),$(CLOCK_FROM))
	$(if $(filter rizhao_rx,$(CLOCK_LEVEL)),$(call clock_views,rizhao_rx,$(CLOCK_OUT),$(CLOCK_FROM)))
	$(foreach corner,$(CHECK_CORNERS),\
		$(call flat_env,$(CLOCK_OUT),$(CLOCK_LEVEL),func,$(corner),$(CLOCK_FROM)) CHECK_OUT=$(CLOCK_OUT)/$(corner).csv \
		$(CHECK_TIMEOUT) $(LAYPNR) -exit checks/clock_report.tcl > $(CLOCK_OUT)/$(corner).log 2>&1 \
		|| { tail -20 $(CLOCK_OUT)/$(corner).log; exit 1; };)
	python3 checks/clock_report.py $(foreach corner,$(CHECK_CORNERS),$(CLOCK_OUT)/$(corner).csv) \
		--lanes $(if $(filter rizhao_rx,$(CLOCK_LEVEL)),16,4) --note "$(CLOCK_NOTE)" --out $(CLOCK_OUT) $(CLOCK_RST)

# UTILIZATION
UTILIZATION_OUT := $(CHECKS_OUT)/utilization
latest_def = $(basename $(call latest_db,$(1))).def

utilization:
	mkdir -p $(UTILIZATION_OUT)
	status=0; \
	python3 checks/utilization.py rx_section $(call latest_def,rx_section) --lef $(CHECK_LEFS) \
		--out $(UTILIZATION_OUT)/rx_section.txt || status=1; \
	python3 checks/utilization.py rizhao_rx $(call latest_def,rizhao_rx) --lef $(CHECK_LEFS) \
		--out $(UTILIZATION_OUT)/rizhao_rx.txt || status=1; \
	exit $$status

# FOUR-STATE RESET
# The bench runs on the RTL, and on the synthesized netlists of both levels
# with the cells from Liberty. XPROP_RTL can name an ECO's patched copy.
XPROP_OUT := $(CHECKS_OUT)/xprop
XPROP_RTL ?= $(wildcard rtl/*.sv)

xprop:
	mkdir -p $(XPROP_OUT)
	printf '%s\n' $(XPROP_RTL) tb/cells/*.sv $(SRAM_MODELS) tests/xprop/rizhao_xprop_tb.sv > $(XPROP_OUT)/rtl.f
	$(CHECK_TIMEOUT) poppy sim -f $(XPROP_OUT)/rtl.f -DFUNCTIONAL --top rizhao_xprop_tb > $(XPROP_OUT)/rtl.log 2>&1 \
		|| { tail -20 $(XPROP_OUT)/rtl.log; exit 1; }
	grep -q "XPROP PASS" $(XPROP_OUT)/rtl.log
	@echo "XPROP PASS: RTL"

xprop-netlist: $(SCAN_CELLS) $(SECTION_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	mkdir -p $(XPROP_OUT)
	printf '%s\n' $(SCAN_CELLS) tb/cells/sg13g2_slgcp_1.sv $(SRAM_MODELS) $(SECTION_CHECK_NETLIST) \
		$(TOP_CHECK_NETLIST) tests/xprop/rizhao_xprop_tb.sv > $(XPROP_OUT)/netlist.f
	$(CHECK_TIMEOUT) poppy sim -f $(XPROP_OUT)/netlist.f -DFUNCTIONAL --top rizhao_xprop_tb > $(XPROP_OUT)/netlist.log 2>&1 \
		|| { tail -20 $(XPROP_OUT)/netlist.log; exit 1; }
	grep -q "XPROP PASS" $(XPROP_OUT)/netlist.log
	@echo "XPROP PASS: synthesized netlists"

# TIMING EXCEPTIONS
# Each exception line of each level and mode, with the endpoints that its
# paths reach on the final layouts and its written reason.
EXCEPTIONS_OUT := $(CHECKS_OUT)/exceptions
EXCEPTIONS_SDC_DIR ?= constraints
EXCEPTIONS_SECTION_DIR ?= build/rx_section/layout
EXCEPTIONS_TOP_DIR ?= build/rizhao_rx/layout
exceptions_dir = $(if $(filter rx_section,$(1)),$(EXCEPTIONS_SECTION_DIR),$(EXCEPTIONS_TOP_DIR))
exceptions_libs = $(CHECK_LIBS_slow) $(if $(filter rizhao_rx,$(1)),$(EXCEPTIONS_SECTION_DIR)/rx_section_slow.lib)

.PHONY: timing-exceptions

timing-exceptions:
	rm -rf $(EXCEPTIONS_OUT); mkdir -p $(EXCEPTIONS_OUT)
	$(foreach level,rx_section rizhao_rx,$(foreach mode,$(CHECK_MODES),\
		CHECK_LIBS="$(call exceptions_libs,$(level))" CHECK_DB=$(call exceptions_dir,$(level))/final.odb \
		CHECK_SDC=$(EXCEPTIONS_SDC_DIR)/$(level).$(mode).sdc CHECK_OUT=$(EXCEPTIONS_OUT)/$(level)_$(mode).csv \
		$(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -exit checks/exceptions.tcl \
		> $(EXCEPTIONS_OUT)/$(level)_$(mode).log 2>&1 || tail -20 $(EXCEPTIONS_OUT)/$(level)_$(mode).log;))
	python3 checks/exceptions.py $(EXCEPTIONS_OUT) --levels rx_section rizhao_rx --modes $(CHECK_MODES) \
		--sdc-dir $(EXCEPTIONS_SDC_DIR) --rst $(EXCEPTIONS_OUT)/exceptions.rst
