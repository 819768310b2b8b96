.DEFAULT_GOAL := synth

SIGNOFF_CORES ?= 4
# Sign-off writes to build/signoff/NAME unless a folder is given here.
SIGNOFF_DIR ?=

include tools/synth.mk
-include tools/layout.mk
-include tb/bench.mk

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
