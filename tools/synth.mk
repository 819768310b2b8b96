# SYNTHESIS AND EQUIVALENCE
# Included by the root Makefile. Source lists come from the design JSON files.

PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_THREADS := 4

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

TOP_FILES := $(call design_files,design.json)
SECTION_FILES := $(call design_files,designs/rx_section.json)

SECTION_SYNTH := build/rx_section/synth
TOP_SYNTH := build/rizhao_rx/synth

.PHONY: synth-section synth-top eqcheck-section

synth-section: $(SECTION_SYNTH)/rx_section.v
synth-top: $(TOP_SYNTH)/rizhao_rx.v

# The partition is built alone. The top is built with rx_section left as an
# instance (tools/synth.tcl), so it reads every source.
$(SECTION_SYNTH)/rx_section.v: tools/synth.tcl constraints/rx_section.func.sdc $(SECTION_FILES)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl rx_section $(@D) constraints/rx_section.func.sdc $(SECTION_FILES) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

$(TOP_SYNTH)/rizhao_rx.v: tools/synth.tcl constraints/rizhao_rx.func.sdc $(TOP_FILES)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl rizhao_rx $(@D) constraints/rizhao_rx.func.sdc $(TOP_FILES) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# EQUIVALENCE
# eqcheck refuses paths through a symbolic link (build/ is one) and inputs in
# its working folder, so it runs in the real folder with its inputs one level
# below. Only exit 0 counts as a pass.
eqcheck-section: $(SECTION_SYNTH)/rx_section.v tools/eqcheck_section.yaml
	set -e; work=$$(realpath $(SECTION_SYNTH)); rm -rf $$work/eq; mkdir -p $$work/eq; \
	gatesyn ref --top rx_section --lib $(STDCELL_LIB) --threads $(SYNTH_THREADS) \
		--findings $$work/eq/ref.findings -o $$work/eq/ref.v $(SECTION_FILES) > $$work/eq/ref.log 2>&1 \
		|| { tail -20 $$work/eq/ref.log; exit 1; }; \
	cp $(SECTION_SYNTH)/rx_section.v $$work/eq/net.v; \
	sed -e 's|@LIB@|$(STDCELL_LIB)|' tools/eqcheck_section.yaml > $$work/eqcheck.yaml; \
	cd $$work && eqcheck --config eqcheck.yaml
