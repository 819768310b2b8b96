.DEFAULT_GOAL := synth

SIGNOFF_CORES ?= 8
# Each ECO builds in its own folder. ECO 2 starts from ECO 1's top, ECO 3
# from ECO 2's partition, ECO 4 from ECO 3's, ECO 5 from ECO 4's, and the
# hand-off takes the partition and the top from ECO 5.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_SECTION_LAYOUT := $(ECO2_DIR)/section/layout
ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_LAYOUT := $(ECO3_DIR)/layout
ECO3_SECTION_LAYOUT := $(ECO3_DIR)/section/layout
ECO4_DIR := build/eco4
ECO4_SRC := $(ECO4_DIR)/src
ECO4_LAYOUT := $(ECO4_DIR)/layout
ECO4_SECTION_LAYOUT := $(ECO4_DIR)/section/layout
ECO5_DIR := build/eco5
ECO5_SRC := $(ECO5_DIR)/src
ECO5_LAYOUT := $(ECO5_DIR)/layout
ECO5_SECTION_LAYOUT := $(ECO5_DIR)/section/layout
# The spare map of the delivered top gives the README picture its groups.
SPARE_CENTRES := build/checks/spare_centres.csv
# Sign-off writes to build/signoff/NAME unless a folder is given here.
SIGNOFF_DIR ?=

include tools/synth.mk
-include tools/layout.mk
-include tools/layout_top.mk
include tools/ci.mk
include tools/handoff.mk
-include tb/bench.mk
-include tools/checks.mk

signoff_out = $(if $(SIGNOFF_DIR),--out $(SIGNOFF_DIR)/$(1))

.PHONY: synth early check

synth: synth-section synth-top

# CONSTRAINTS ON THE NETLISTS
# Until the section has a timing view at every corner, the top's early run
# takes it as a black box.
SECTION_VIEWS := $(foreach corner,slow typ fast,build/rx_section/layout/rx_section_$(corner).lib)
section_as_box = $(if $(filter-out $(wildcard $(SECTION_VIEWS)),$(SECTION_VIEWS)),\
	-D SECTION_LIB_SLOW=none -D SECTION_LIB_TYPICAL=none -D SECTION_LIB_FAST=none)

early: synth
	signoff run signoff/rx_section.toml -j $(SIGNOFF_CORES) --early $(SECTION_SYNTH)/rx_section.v $(call signoff_out,rx_section.early)
	signoff run signoff/rizhao_rx.toml -j $(SIGNOFF_CORES) --early $(TOP_SYNTH)/rizhao_rx.v $(section_as_box) $(call signoff_out,rizhao_rx.early)

# LOCK, DESIGN FILES AND BENCH
check:
	signoff run signoff/rx_section.toml -j $(SIGNOFF_CORES) --only lock,design,bench $(call signoff_out,rx_section.check)
	signoff run signoff/rizhao_rx.toml -j $(SIGNOFF_CORES) --only lock,design,bench $(call signoff_out,rizhao_rx.check)

# CONTINUOUS INTEGRATION
# One pass of every check that needs no routed layout: the reference model,
# the bench with coverage and mutants at both levels and on the ECOs'
# patched designs (ECO 2's to ECO 5's at the partition they change), the
# partition through placement with its floorplan and equivalence checks, and
# the constraints of every level and of the ECO partitions. Every step runs
# side by side with the others, the sign-off runs at 4 jobs each. A step
# that reads the placed partition or a netlist waits only for the step that
# builds it, since two makes must never build one file at once.
CI_OUT := build/ci
CI_CORES := 4
CI_STEPS := ci-model ci-check-section ci-check-top ci-check-eco1 ci-check-eco2 ci-check-eco3 ci-check-eco4 \
	ci-check-eco5 ci-place ci-synth ci-floorplan ci-equivalence ci-early-section ci-early-top ci-early-eco1 \
	ci-early-eco2 ci-early-eco3 ci-early-eco4 ci-early-eco5 ci-antenna-probe ci-gap-proof

.PHONY: ci $(CI_STEPS)

# Each step leaves its log and a PASS or FAIL file with its time.
$(CI_OUT)/%.result:
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* SIGNOFF_CORES=$(CI_CORES) > $(CI_OUT)/$*.log 2>&1; then \
		verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $* $$(( $$(date +%s) - start )) s" | tee $@

$(addprefix $(CI_OUT)/,ci-floorplan.result ci-equivalence.result ci-early-section.result): $(CI_OUT)/ci-place.result
$(addprefix $(CI_OUT)/,ci-early-top.result ci-early-eco1.result ci-early-eco2.result ci-early-eco3.result \
	ci-early-eco4.result ci-early-eco5.result): \
	$(CI_OUT)/ci-synth.result

ci:
	@rm -rf $(CI_OUT); mkdir -p $(CI_OUT); start=$$(date +%s); \
	$(MAKE) --no-print-directory eco1-src eco2-src eco3-src eco4-src eco5-src > $(CI_OUT)/eco-src.log 2>&1 || { tail -15 $(CI_OUT)/eco-src.log; exit 1; }; \
	$(MAKE) --no-print-directory -j $(words $(CI_STEPS)) $(CI_STEPS:%=$(CI_OUT)/%.result); \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if grep -q PASS $(CI_OUT)/$$step.result 2>/dev/null; then passed=$$((passed + 1)); \
		else echo "FAIL $$step"; tail -15 $(CI_OUT)/$$step.log; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest tests -q

ci-antenna-probe: antenna-strict-probe

ci-gap-proof: gap-proof

ci-check-section:
	signoff run signoff/rx_section.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rx_section.check

ci-check-top:
	signoff run signoff/rizhao_rx.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rizhao_rx.check

ci-check-eco1: $(ECO1_SRC)/design.json
	signoff run signoff/rizhao_rx_eco1.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rizhao_rx_eco1.check

ci-check-eco2: $(ECO2_SRC)/design.json
	signoff run signoff/rx_section_eco2.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
		--out $(CI_OUT)/rx_section_eco2.check

ci-check-eco3: $(ECO3_SRC)/design.json
	signoff run signoff/rx_section_eco3.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
		--out $(CI_OUT)/rx_section_eco3.check

ci-check-eco4: $(ECO4_SRC)/design.json
	signoff run signoff/rx_section_eco4.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
		--out $(CI_OUT)/rx_section_eco4.check

ci-check-eco5: $(ECO5_SRC)/design.json
	signoff run signoff/rx_section_eco5.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
		--out $(CI_OUT)/rx_section_eco5.check

ci-synth: synth-top eco1-synth eco2-synth eco3-synth eco4-synth eco5-synth

ci-place: $(SECTION_PLACE_STAGE)

ci-floorplan: $(SECTION_PLACE_STAGE)
	python3 checks/floorplan_check.py rx_section $(basename $(SECTION_PLACE_STAGE)).def

ci-equivalence: equivalence-placed-section

ci-early-section: $(SECTION_PLACE_STAGE)
	signoff run signoff/rx_section.toml -j $(SIGNOFF_CORES) --early $(basename $(SECTION_PLACE_STAGE)).def --out $(CI_OUT)/rx_section.early

ci-early-top: synth-top
	signoff run signoff/rizhao_rx.toml -j $(SIGNOFF_CORES) --early $(TOP_SYNTH)/rizhao_rx.v $(section_as_box) --out $(CI_OUT)/rizhao_rx.early

ci-early-eco1: eco1-synth
	signoff run signoff/rizhao_rx_eco1.toml -j $(SIGNOFF_CORES) --early $(ECO1_DIR)/synth/rizhao_rx.v $(section_as_box) \
		--out $(CI_OUT)/rizhao_rx_eco1.early

ci-early-eco2: eco2-synth
	signoff run signoff/rx_section_eco2.toml -j $(SIGNOFF_CORES) --early $(ECO2_DIR)/section/synth/rx_section.v \
		--out $(CI_OUT)/rx_section_eco2.early

ci-early-eco3: eco3-synth
	signoff run signoff/rx_section_eco3.toml -j $(SIGNOFF_CORES) --early $(ECO3_DIR)/section/synth/rx_section.v \
		--out $(CI_OUT)/rx_section_eco3.early

ci-early-eco4: eco4-synth
	signoff run signoff/rx_section_eco4.toml -j $(SIGNOFF_CORES) --early $(ECO4_DIR)/section/synth/rx_section.v \
		--out $(CI_OUT)/rx_section_eco4.early

ci-early-eco5: eco5-synth
	signoff run signoff/rx_section_eco5.toml -j $(SIGNOFF_CORES) --early $(ECO5_DIR)/section/synth/rx_section.v \
		--out $(CI_OUT)/rx_section_eco5.early

# SIGN-OFF
# Every level from a clean checkout to GDS and its hand-off views, then the
# sign-off command on the partition beside the own checks of both base
# levels, on the base top and ECO 1's top side by side (both need the
# partition's whole run first), on ECO 2's partition beside the own checks
# on ECO 1's top, on ECO 2's top beside ECO 3's partition, on ECO 3's top
# beside the own checks on ECO 2's levels, on ECO 4's partition beside the
# own checks on ECO 3's levels, on ECO 4's top beside ECO 5's partition,
# on ECO 5's top beside the own checks on ECO 4's levels, the own checks on
# ECO 5's levels, then the fill's timing estimate on each level's sign-off
# parasitics, and last the kit's fill tables on each top.
# Each step runs even after an earlier one fails, and the target fails if
# any did.
BASE_CHECKS := scan-sim clock-report-base flat-timing timing-exceptions utilization xprop xprop-netlist spare-maps

.PHONY: signoff signoff-section signoff-top signoff-eco1 signoff-section-eco2 signoff-eco2 signoff-section-eco3 \
	signoff-eco3 signoff-section-eco4 signoff-eco4 signoff-section-eco5 signoff-eco5 base-checks clock-report-base \
	eco1-checks eco2-checks eco3-checks eco4-checks eco5-checks gap-proof

signoff: handoff
	@failed=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-section base-checks || { echo "FAILED partition sign-off or a base check"; failed=1; }; \
	$(MAKE) --no-print-directory -k -j 2 signoff-top signoff-eco1 || { echo "FAILED sign-off of a top"; failed=1; }; \
	$(MAKE) --no-print-directory -k -j 2 signoff-section-eco2 eco1-checks || { echo "FAILED ECO 2's partition or eco1-checks"; failed=1; }; \
	$(MAKE) --no-print-directory -k -j 2 signoff-eco2 signoff-section-eco3 || { echo "FAILED ECO 2's top or ECO 3's partition"; failed=1; }; \
	$(MAKE) --no-print-directory -k -j 2 signoff-eco3 eco2-checks || { echo "FAILED ECO 3's top or eco2-checks"; failed=1; }; \
	$(MAKE) --no-print-directory -k -j 2 signoff-section-eco4 eco3-checks \
		|| { echo "FAILED ECO 4's partition or eco3-checks"; failed=1; }; \
	$(MAKE) --no-print-directory -k -j 2 signoff-eco4 signoff-section-eco5 \
		|| { echo "FAILED ECO 4's top or ECO 5's partition"; failed=1; }; \
	$(MAKE) --no-print-directory -k -j 2 signoff-eco5 eco4-checks || { echo "FAILED ECO 5's top or eco4-checks"; failed=1; }; \
	$(MAKE) --no-print-directory eco5-checks || { echo "FAILED eco5-checks"; failed=1; }; \
	$(MAKE) --no-print-directory -k fill-timing density-table || { echo "FAILED fill-timing"; failed=1; }; \
	$(MAKE) --no-print-directory -k fill-rules || { echo "FAILED fill-rules"; failed=1; }; \
	test $$failed -eq 0

base-checks:
	@failed=0; \
	for step in $(BASE_CHECKS); do \
		$(MAKE) --no-print-directory $$step || { echo "FAILED $$step"; failed=1; }; \
	done; \
	test $$failed -eq 0

signoff-section:
	signoff run signoff/rx_section.toml -j 8 --out build/signoff/rx_section

signoff-top:
	signoff run signoff/rizhao_rx.toml -j 8 --out build/signoff/rizhao_rx

signoff-eco1: $(ECO1_SRC)/design.json
	signoff run signoff/rizhao_rx_eco1.toml -j 8 --out build/signoff/rizhao_rx_eco1

signoff-section-eco2: $(ECO2_SRC)/design.json
	signoff run signoff/rx_section_eco2.toml -j 8 --out build/signoff/rx_section_eco2

# The top's levels check reads ECO 2's partition run.
signoff-eco2: $(ECO2_SRC)/design.json
	signoff run signoff/rizhao_rx_eco2.toml -j 8 --out build/signoff/rizhao_rx_eco2

signoff-section-eco3: $(ECO3_SRC)/design.json
	signoff run signoff/rx_section_eco3.toml -j 8 --out build/signoff/rx_section_eco3

signoff-eco3: $(ECO3_SRC)/design.json
	signoff run signoff/rizhao_rx_eco3.toml -j 8 --out build/signoff/rizhao_rx_eco3

signoff-section-eco4: $(ECO4_SRC)/design.json
	signoff run signoff/rx_section_eco4.toml -j 8 --out build/signoff/rx_section_eco4

signoff-eco4: $(ECO4_SRC)/design.json
	signoff run signoff/rizhao_rx_eco4.toml -j 8 --out build/signoff/rizhao_rx_eco4

signoff-section-eco5: $(ECO5_SRC)/design.json
	signoff run signoff/rx_section_eco5.toml -j 8 --out build/signoff/rx_section_eco5

signoff-eco5: $(ECO5_SRC)/design.json
	signoff run signoff/rizhao_rx_eco5.toml -j 8 --out build/signoff/rizhao_rx_eco5

# The clock reports of the base top and of ECO 1's to ECO 4's levels keep
# their lane reports in build/; the one in doc/ comes from ECO 5's levels,
# which the hand-off delivers.
clock-report-base:
	$(MAKE) --no-print-directory clock-report LANE_REPORT=build/checks/base_lane_report.rst

# The own checks again on ECO 1's top: scan shift, flat timing, the clock
# and lane report, utilization and the four-state check of its netlist.
eco1-checks:
	$(MAKE) --no-print-directory scan-sim-top flat-timing clock-report utilization xprop-netlist \
		TOP_CHECK_DIR=$(ECO1_LAYOUT) TOP_CHECK_NETLIST=$(ECO1_DIR)/synth/rizhao_rx.v \
		CHECKS_OUT=build/checks/eco1 FLAT_LEVELS=rizhao_rx LANE_REPORT=build/checks/eco1_lane_report.rst

# And on the levels of ECO 2 to ECO 5, their partitions too, with the
# four-state check of the patched RTL.
eco_checks = $(MAKE) --no-print-directory scan-sim flat-timing clock-report utilization xprop xprop-netlist \
	SECTION_CHECK_DIR=$(1)/section/layout SECTION_CHECK_NETLIST=$(1)/section/synth/rx_section.v \
	TOP_CHECK_DIR=$(1)/layout TOP_CHECK_NETLIST=$(ECO1_DIR)/synth/rizhao_rx.v XPROP_RTL="$(2)" \
	CHECKS_OUT=build/checks/$(notdir $(1)) $(3)

eco2-checks: $(ECO2_SRC)/design.json $(ECO2_DIR)/section/synth/rx_section.v
	$(call eco_checks,$(ECO2_DIR),$(ECO2_RTL),LANE_REPORT=build/checks/eco2_lane_report.rst)

eco3-checks: $(ECO3_SRC)/design.json $(ECO3_DIR)/section/synth/rx_section.v
	$(call eco_checks,$(ECO3_DIR),$(ECO3_RTL),LANE_REPORT=build/checks/eco3_lane_report.rst)

eco4-checks: $(ECO4_SRC)/design.json $(ECO4_DIR)/section/synth/rx_section.v
	$(call eco_checks,$(ECO4_DIR),$(ECO4_RTL),LANE_REPORT=build/checks/eco4_lane_report.rst)

eco5-checks: $(ECO5_SRC)/design.json $(ECO5_DIR)/section/synth/rx_section.v
	$(call eco_checks,$(ECO5_DIR),$(ECO5_RTL))
	$(MAKE) --no-print-directory gap-proof

# GAP FLAG PROOF
# Since ECO 4 the lock controller keeps the compare of the marker gap with
# twice the last gap in a flag. k-induction proves that the flag equals the
# compare in every state reached from reset, on the delivered RTL, ECO 5's;
# an undecided proof fails as a false one.
gap-proof: $(ECO5_SRC)/design.json
	rm -rf build/formal/gap_flag
	mkdir -p build/formal
	sby -f tests/formal/gap_flag.sby -d build/formal/gap_flag > build/formal/gap_flag.log 2>&1 \
		|| { tail -20 build/formal/gap_flag.log; exit 1; }
	grep -q 'DONE (PASS, rc=0)' build/formal/gap_flag.log

# SPARE MAPS
# Written beside the integration notes from the partition and the delivered
# top. Each fails when a group has lost a cell or a tie, or a register lies
# over 150 um from every group.
.PHONY: spare-maps
spare-maps: $(SPARE_CENTRES)

$(SPARE_CENTRES): $(SECTION_LAYOUT)/final.def $(ECO1_LAYOUT)/final.def flow/spare_map.py
	mkdir -p build/checks
	python3 flow/spare_map.py $(SECTION_LAYOUT)/final.def --level rx_section --rst doc/spare_map_rx_section.rst
	python3 flow/spare_map.py $(ECO1_LAYOUT)/final.def --level rizhao_rx --rst doc/spare_map_rizhao_rx.rst \
		--centres $(SPARE_CENTRES)

# FILL AND TIMING
# Sign-off extracts the DEF, which holds no fill. This estimate measures the
# fill that each wire of a level sees beside, above and below it in the
# final GDS, adds its capacitance, taken as grounded, to that level's
# sign-off SPEF, and times both modes at both corners again. It fails
# where the slow corner's setup slack falls under 0.1 ns or any hold slack
# under 0, so it runs after the level's sign-off.
FILL_TIMING_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CELL_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
FILL_TIMING_LIBS_rx_section = slow_1p08V_125C=$(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	fast_1p32V_m40C=$(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
FILL_TIMING_LIBS_rizhao_rx = \
	slow_1p08V_125C=$(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib,$(SRAM_LIB)_slow_1p08V_125C.lib,$(or $(4),$(SECTION_LAYOUT))/rx_section_slow.lib \
	fast_1p32V_m40C=$(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib,$(SRAM_LIB)_fast_1p32V_m55C.lib,$(or $(4),$(SECTION_LAYOUT))/rx_section_fast.lib

# Level, sign-off name, filled GDS, and at the top the partition's layout
# folder when it is not the release's
fill_timing = python3 checks/fill_timing.py $(1) --def build/signoff/$(2)/layout/final.def \
	--odb build/signoff/$(2)/layout/final.odb --rules $(FILL_TIMING_RULES) \
	--spef $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(corner)=build/signoff/$(2)/parasitics/$(corner).spef) \
	--libs $(FILL_TIMING_LIBS_$(1)) --sdc func=constraints/$(1).func.sdc shift=constraints/$(1).shift.sdc \
	--gds $(3) --signoff-report build/signoff/$(2)/report.json --out build/checks/fill_timing/$(2)

.PHONY: fill-timing fill-timing-section fill-timing-top fill-timing-eco1 fill-timing-section-eco2 fill-timing-eco2 \
	fill-timing-section-eco3 fill-timing-eco3 fill-timing-section-eco4 fill-timing-eco4 fill-timing-section-eco5 \
	fill-timing-eco5

fill-timing-section:
	$(call fill_timing,rx_section,rx_section,$(SECTION_LAYOUT)/final.gds)

fill-timing-top:
	$(call fill_timing,rizhao_rx,rizhao_rx,$(TOP_LAYOUT)/final.gds)

fill-timing-eco1:
	$(call fill_timing,rizhao_rx,rizhao_rx_eco1,$(ECO1_LAYOUT)/final.gds)

fill-timing-section-eco2:
	$(call fill_timing,rx_section,rx_section_eco2,$(ECO2_SECTION_LAYOUT)/final.gds)

fill-timing-eco2:
	$(call fill_timing,rizhao_rx,rizhao_rx_eco2,$(ECO2_LAYOUT)/final.gds,$(ECO2_SECTION_LAYOUT))

fill-timing-section-eco3:
	$(call fill_timing,rx_section,rx_section_eco3,$(ECO3_SECTION_LAYOUT)/final.gds)

fill-timing-eco3:
	$(call fill_timing,rizhao_rx,rizhao_rx_eco3,$(ECO3_LAYOUT)/final.gds,$(ECO3_SECTION_LAYOUT))

fill-timing-section-eco4:
	$(call fill_timing,rx_section,rx_section_eco4,$(ECO4_SECTION_LAYOUT)/final.gds)

fill-timing-eco4:
	$(call fill_timing,rizhao_rx,rizhao_rx_eco4,$(ECO4_LAYOUT)/final.gds,$(ECO4_SECTION_LAYOUT))

fill-timing-section-eco5:
	$(call fill_timing,rx_section,rx_section_eco5,$(ECO5_SECTION_LAYOUT)/final.gds)

fill-timing-eco5:
	$(call fill_timing,rizhao_rx,rizhao_rx_eco5,$(ECO5_LAYOUT)/final.gds,$(ECO5_SECTION_LAYOUT))

fill-timing: fill-timing-section fill-timing-top fill-timing-eco1 fill-timing-section-eco2 fill-timing-eco2 \
	fill-timing-section-eco3 fill-timing-eco3 fill-timing-section-eco4 fill-timing-eco4 fill-timing-section-eco5 \
	fill-timing-eco5

# DENSITY TABLE
# The fill stage's report of the delivered top: each layer's density before
# and after the fill, globally and in its worst 800 um windows.
DENSITY_TABLE := doc/images/rizhao_rx_density.txt

.PHONY: density-table
density-table: $(DENSITY_TABLE)

$(DENSITY_TABLE): $(ECO5_LAYOUT)/final.gds
	{ echo "Fill report of the delivered top, written by flow/fill.py and copied by make density-table."; \
		echo; sed 's|$(abspath .)/||g' $(ECO5_LAYOUT)/final_fill.rpt; } > $@

# DROP WITH THE SUPPLY AT THE EDGES
# Outside sign-off, an estimate: the same power and drop checks of the top
# with VDD and VSS entering only at the west and east ends of its TopMetal2
# straps, where a chip's straps would abut, instead of along their length.
# It takes the delivered top, ECO 5's, unless told otherwise.
EDGE_FEED_DEF ?= $(ECO5_LAYOUT)/final.def
EDGE_FEED_CONFIG ?= signoff/rizhao_rx_eco5.toml

.PHONY: ir-edge-feed

ir-edge-feed: $(EDGE_FEED_DEF)
	mkdir -p build/signoff
	python3 flow/rizhao_rx/edge_feed.py $(EDGE_FEED_DEF) build/signoff/rizhao_rx_edge_feed.toml --base $(EDGE_FEED_CONFIG)
	signoff run build/signoff/rizhao_rx_edge_feed.toml -j 8 --only power,ir --out build/signoff/rizhao_rx_edge_feed

# EXTRA DRC RULES ON THE DELIVERED TOP
# Outside sign-off: the kit's extra rules on the delivered top (ECO 5's,
# unless EXTRA_DRC_CONFIG names another top's configuration), which the
# top's own runs leave out. Two of their six parts ran for over two hours
# each on one core, so the copied configuration raises the patience to 4 in
# place of its own (a limit of 240 minutes), and nothing else should run
# beside it.
EXTRA_DRC_DIR := build/extra_drc_top
EXTRA_DRC_CONFIG ?= rizhao_rx_eco5

.PHONY: extra-drc-top

extra-drc-top: $(ECO1_SRC)/design.json $(ECO2_SRC)/design.json $(ECO3_SRC)/design.json $(ECO4_SRC)/design.json \
		$(ECO5_SRC)/design.json
	rm -rf $(EXTRA_DRC_DIR)
	mkdir -p $(EXTRA_DRC_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/rizhao_rx.common.toml > $(EXTRA_DRC_DIR)/rizhao_rx.common.toml
	grep -qx 'extra_rules = true' $(EXTRA_DRC_DIR)/rizhao_rx.common.toml
	{ echo 'patience = 4'; sed -e 's|"signoff/rizhao_rx.common.toml"|"$(EXTRA_DRC_DIR)/rizhao_rx.common.toml"|' \
		-e '/^patience = /d' signoff/$(EXTRA_DRC_CONFIG).toml; } > $(EXTRA_DRC_DIR)/$(EXTRA_DRC_CONFIG).toml
	grep -q '$(EXTRA_DRC_DIR)/rizhao_rx.common.toml' $(EXTRA_DRC_DIR)/$(EXTRA_DRC_CONFIG).toml
	test "$$(grep -c '^patience = ' $(EXTRA_DRC_DIR)/$(EXTRA_DRC_CONFIG).toml)" -eq 1
	signoff run $(EXTRA_DRC_DIR)/$(EXTRA_DRC_CONFIG).toml -j 6 --only drc --out $(EXTRA_DRC_DIR)/signoff

# STRICTER ANTENNA CHECK ON THE DELIVERED TOP
# Outside sign-off: the kit's antenna deck credits a gate with a diode that
# joins its net through any metal, even one above the layer whose ratio is
# checked. checks/antenna_strict.py derives, at run time, a deck that takes
# the diode of each layer's own connection, and reads its report. The probe
# draws two one-gate layouts, with the diode joined on Metal1 and only
# through Metal2: the kit's deck must pass both, the derived deck the first
# only, with its single marker in Ant.b_Metal1. The delivered top's run
# takes about 35 minutes on one core.
ANTENNA_DIR := build/antenna_strict
ANTENNA_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
ANTENNA_GDS ?= $(ECO5_LAYOUT)/final.gds
ANTENNA_TOP ?= rizhao_rx

# $(call antenna_run,DECK,GDS,TOPCELL,NAME) writes $(ANTENNA_DIR)/NAME.lyrdb and .log.
antenna_run = timeout 4h klayout -b -r $(1) \
	-rd drc_json_default=$(ANTENNA_KIT)/tech/drc/rule_decks/sg13g2_tech_default.json \
	-rd drc_json=$(ANTENNA_KIT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
	-rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(ANTENNA_DIR)/$(4).lyrdb) -rd threads=1 \
	> $(ANTENNA_DIR)/$(4).log 2>&1 || { tail -20 $(ANTENNA_DIR)/$(4).log; exit 1; }

.PHONY: antenna-strict-deck antenna-strict-probe antenna-strict-top

antenna-strict-deck:
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	python3 checks/antenna_strict.py derive $(ANTENNA_KIT)/tech/drc/rule_decks/antenna.drc $(ANTENNA_DIR)/strict.drc

antenna-strict-probe: antenna-strict-deck
	klayout -b -r checks/antenna_probe.py -rd out=$(abspath $(ANTENNA_DIR))
	$(foreach probe,late early,\
		$(call antenna_run,$(ANTENNA_KIT)/tech/drc/rule_decks/antenna.drc,$(ANTENNA_DIR)/probe_$(probe).gds,probe,probe_$(probe)_kit);\
		$(call antenna_run,$(ANTENNA_DIR)/strict.drc,$(ANTENNA_DIR)/probe_$(probe).gds,probe,probe_$(probe)_strict);)
	python3 checks/antenna_strict.py report $(ANTENNA_DIR)/probe_late_kit.lyrdb
	python3 checks/antenna_strict.py report $(ANTENNA_DIR)/probe_early_kit.lyrdb
	python3 checks/antenna_strict.py report $(ANTENNA_DIR)/probe_early_strict.lyrdb
	python3 checks/antenna_strict.py report $(ANTENNA_DIR)/probe_late_strict.lyrdb --expect Ant.b_Metal1

antenna-strict-top: antenna-strict-probe $(ANTENNA_GDS)
	sha256sum $(ANTENNA_GDS) | cut -c1-16
	start=$$(date +%s); $(call antenna_run,$(ANTENNA_DIR)/strict.drc,$(ANTENNA_GDS),$(ANTENNA_TOP),top); \
		echo "$$(( $$(date +%s) - start )) s"
	python3 checks/antenna_strict.py report $(ANTENNA_DIR)/top.lyrdb

# KIT'S FILL TABLES ON EVERY TOP
# Outside sign-off: the kit's five fill tables on each top's whole GDS.
# Sign-off's drc takes each partition at the top as a black box from the
# partition's own run, so it does not see a partition's fill beside the
# top's wires, and these runs stand in for that part of it. A top takes
# about three minutes in five parts and 8 GB.
FILL_RULES_DIR := build/fill_rules
FILL_RULES_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
FILL_RULES_TABLES := metalnfiller topmetal1filler topmetal2filler activfiller gatpolyfiller
FILL_RULES_TOPS := rizhao_rx rizhao_rx_eco1 rizhao_rx_eco2 rizhao_rx_eco3 rizhao_rx_eco4 rizhao_rx_eco5
FILL_RULES_GDS_rizhao_rx := $(TOP_LAYOUT)/final.gds
FILL_RULES_GDS_rizhao_rx_eco1 := $(ECO1_LAYOUT)/final.gds
FILL_RULES_GDS_rizhao_rx_eco2 := $(ECO2_LAYOUT)/final.gds
FILL_RULES_GDS_rizhao_rx_eco3 := $(ECO3_LAYOUT)/final.gds
FILL_RULES_GDS_rizhao_rx_eco4 := $(ECO4_LAYOUT)/final.gds
FILL_RULES_GDS_rizhao_rx_eco5 := $(ECO5_LAYOUT)/final.gds

define fill_rules_top
.PHONY: fill-rules-$(1)
fill-rules-$(1): $(FILL_RULES_GDS_$(1))
	rm -rf $(FILL_RULES_DIR)/$(1)
	mkdir -p $(FILL_RULES_DIR)/$(1)
	sha256sum $$< | cut -c1-16
	python3 $(FILL_RULES_KIT)/run_drc.py --path=$$(abspath $$<) --topcell=rizhao_rx --run_dir=$(FILL_RULES_DIR)/$(1) \
		--mp=5 $(foreach table,$(FILL_RULES_TABLES),--table=$(table)) > $(FILL_RULES_DIR)/$(1)/run.log 2>&1; \
		echo "kit's run exit $$$$?"
	python3 checks/fill_rules.py $(FILL_RULES_DIR)/$(1) --tables $(FILL_RULES_TABLES)
endef
$(foreach top,$(FILL_RULES_TOPS),$(eval $(call fill_rules_top,$(top))))

.PHONY: fill-rules
fill-rules: $(foreach top,$(FILL_RULES_TOPS),fill-rules-$(top))

# KIT'S DECKS ON WINDOWS OF A TOP
# Outside sign-off: the kit's main and extra decks, density aside, on
# 60 um windows cut flat out of a top's GDS. Markers within 5 um of the
# cut come from the cut and are listed apart. The default windows lie on
# the first partition's north edge, where the top's Metal4 and Metal5 wires
# pass nearest to the partition's fill. A window takes about four minutes.
CLIP_GDS ?= $(ECO5_LAYOUT)/final.gds
CLIP_BOXES ?= 589.36,670.26,649.36,730.26 1032.75,665.42,1092.75,725.42
CLIP_DIR := build/clip_drc

.PHONY: clip-drc

clip-drc: $(CLIP_GDS)
	rm -rf $(CLIP_DIR)
	mkdir -p $(CLIP_DIR)
	sha256sum $(CLIP_GDS) | cut -c1-16
	@failed=0; for box in $(CLIP_BOXES); do \
		name=$$(echo $$box | cut -d, -f1,2 | tr ,. __); \
		python3 checks/clip_gds.py $(CLIP_GDS) $(CLIP_DIR)/$$name.gds --box $$box --top rizhao_rx || exit 1; \
		mkdir -p $(CLIP_DIR)/$$name; \
		python3 $(FILL_RULES_KIT)/run_drc.py --path=$(abspath $(CLIP_DIR))/$$name.gds --topcell=rizhao_rx \
			--run_dir=$(CLIP_DIR)/$$name --no_density > $(CLIP_DIR)/$$name/run.log 2>&1; \
		python3 checks/clip_drc.py $(CLIP_DIR)/$$name --box $$box || failed=1; \
	done; test $$failed -eq 0

# ECO 1 SOURCES
# The frozen RTL and bench stay as they are. The ECO's patches apply to a
# copy, whose design.json names the copied files. A copied file is only
# written when its content changes, so that a bench change alone does not
# synthesize and lay out the ECO again.
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_RTL := $(patsubst %,$(ECO1_SRC)/%,$(wildcard rtl/*.sv))

$(ECO1_SRC)/design.json $(ECO1_RTL) &: design.json $(wildcard rtl/*.sv) $(shell find tb -type f) $(ECO1_PATCHES) eco/copy_paths.py
	rm -rf $(ECO1_DIR)/staged
	mkdir -p $(ECO1_DIR)/staged $(ECO1_SRC)
	cp -a rtl tb design.json $(ECO1_DIR)/staged/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_DIR)/staged < $$patch || exit 1; done
	python3 eco/copy_paths.py $(ECO1_DIR)/staged/design.json $(ECO1_DIR)/staged/design.json $(ECO1_SRC)
	cd $(ECO1_DIR)/staged && find . -type f | while read file; do \
		cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")"; cp "$$file" "../src/$$file"; }; done
	touch $(ECO1_SRC)/design.json

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/design.json

# PARTITION ECO SOURCES
# Each ECO's patches go after those of the ECOs before it, on a copy of the
# RTL, the bench and the cases that its vectors come from. The bench runs
# from the project's root and reads the copy's vectors.
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2_*.patch))
ECO2_RTL := $(patsubst %,$(ECO2_SRC)/%,$(wildcard rtl/*.sv))
ECO3_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/eco3_*.patch))
ECO3_RTL := $(patsubst %,$(ECO3_SRC)/%,$(wildcard rtl/*.sv))
ECO4_PATCHES := $(ECO3_PATCHES) $(sort $(wildcard eco/eco4_*.patch))
ECO4_RTL := $(patsubst %,$(ECO4_SRC)/%,$(wildcard rtl/*.sv))
ECO5_PATCHES := $(ECO4_PATCHES) $(sort $(wildcard eco/eco5_*.patch))
ECO5_RTL := $(patsubst %,$(ECO5_SRC)/%,$(wildcard rtl/*.sv))
ECO_SOURCES := design.json designs/rx_section.json $(wildcard rtl/*.sv) $(shell find tb tests/cases -type f) \
	eco/copy_paths.py eco/stage.sh

$(ECO2_SRC)/design.json $(ECO2_SRC)/designs/rx_section.json $(ECO2_RTL) &: $(ECO_SOURCES) $(ECO2_PATCHES)
	eco/stage.sh $(ECO2_DIR) $(ECO2_PATCHES)

$(ECO3_SRC)/design.json $(ECO3_SRC)/designs/rx_section.json $(ECO3_RTL) &: $(ECO_SOURCES) $(ECO3_PATCHES)
	eco/stage.sh $(ECO3_DIR) $(ECO3_PATCHES)

$(ECO4_SRC)/design.json $(ECO4_SRC)/designs/rx_section.json $(ECO4_RTL) &: $(ECO_SOURCES) $(ECO4_PATCHES)
	eco/stage.sh $(ECO4_DIR) $(ECO4_PATCHES)

$(ECO5_SRC)/design.json $(ECO5_SRC)/designs/rx_section.json $(ECO5_RTL) &: $(ECO_SOURCES) $(ECO5_PATCHES)
	eco/stage.sh $(ECO5_DIR) $(ECO5_PATCHES)

.PHONY: eco2-src eco3-src eco4-src eco5-src
eco2-src: $(ECO2_SRC)/design.json
eco3-src: $(ECO3_SRC)/design.json
eco4-src: $(ECO4_SRC)/design.json
eco5-src: $(ECO5_SRC)/design.json

include tools/eco.mk

# PROTOCOL MODEL
# Outside CI: the Murphi models of the line-slot protocol.
include model/model.mk
