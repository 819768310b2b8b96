.DEFAULT_GOAL := synth

SIGNOFF_CORES ?= 8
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
# the bench with coverage and mutants at both levels, the partition through placement with
# its floorplan and equivalence checks, and the constraints of both levels.
CI_OUT := build/ci
CI_STEPS := ci-model ci-check-section ci-check-top ci-place ci-floorplan ci-equivalence ci-early-section ci-early-top

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
			echo "PASS $$step"; passed=$$((passed + 1)); \
		else \
			echo "FAIL $$step"; tail -15 $(CI_OUT)/$$step.log; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest tests -q

ci-check-section:
	signoff run signoff/rx_section.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rx_section.check

ci-check-top:
	signoff run signoff/rizhao_rx.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rizhao_rx.check

ci-place: $(SECTION_PLACE_STAGE)

ci-floorplan: $(SECTION_PLACE_STAGE)
	python3 checks/floorplan_check.py rx_section $(basename $(SECTION_PLACE_STAGE)).def

ci-equivalence: equivalence-placed-section

ci-early-section: $(SECTION_PLACE_STAGE)
	signoff run signoff/rx_section.toml -j $(SIGNOFF_CORES) --early $(basename $(SECTION_PLACE_STAGE)).def --out $(CI_OUT)/rx_section.early

ci-early-top: synth-top
	signoff run signoff/rizhao_rx.toml -j $(SIGNOFF_CORES) --early $(TOP_SYNTH)/rizhao_rx.v $(section_as_box) --out $(CI_OUT)/rizhao_rx.early

# SIGN-OFF
# Every level from a clean checkout to GDS and its hand-off views, then the
# sign-off command on the partition and the top, and the checks that it does
# not make. Each step runs even after an earlier one fails, and the target
# fails if any did.
SIGNOFF_STEPS := signoff-section signoff-top scan-sim clock-report flat-timing timing-exceptions utilization xprop xprop-netlist

.PHONY: signoff signoff-section signoff-top

signoff: handoff
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || { echo "FAILED $$step"; failed=1; }; \
	done; \
	test $$failed -eq 0

signoff-section:
	signoff run signoff/rx_section.toml -j 8 --out build/signoff/rx_section

signoff-top:
	signoff run signoff/rizhao_rx.toml -j 8 --out build/signoff/rizhao_rx

# DROP WITH THE SUPPLY AT THE EDGES
# Outside sign-off, an estimate: the same power and drop checks of the top
# with VDD and VSS entering only at the west and east ends of its TopMetal2
# straps, where a chip's straps would abut, instead of along their length.
.PHONY: ir-edge-feed

ir-edge-feed:
	mkdir -p build/signoff
	python3 flow/rizhao_rx/edge_feed.py build/rizhao_rx/layout/final.def build/signoff/rizhao_rx_edge_feed.toml
	signoff run build/signoff/rizhao_rx_edge_feed.toml -j 8 --only power,ir --out build/signoff/rizhao_rx_edge_feed

# PROTOCOL MODEL
# Outside CI: the Murphi models of the line-slot protocol.
include model/model.mk
