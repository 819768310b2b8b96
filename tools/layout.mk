# LAYOUT
# Included by the root Makefile. Each stage of flow/ runs in its own laypnr
# session and leaves NUMBER_STAGE.odb and .def in build/LEVEL/layout/.

LAYPNR ?= laypnr
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

LAYOUT_LEVELS := rx_section rizhao_rx
LAYOUT_STAGES_rx_section := floorplan pins scan_swap pdn place
LAYOUT_STAGES_rizhao_rx := floorplan macros pins scan_swap pdn place
SECTION_LAYOUT := build/rx_section/layout
TOP_LAYOUT := build/rizhao_rx/layout
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# The top starts from the partition's abstract and timing view.
LAYOUT_NEEDS_rx_section :=
LAYOUT_NEEDS_rizhao_rx := $(SECTION_LAYOUT)/rx_section.lef $(SECTION_LAYOUT)/rx_section_slow.lib

layout_env = DESIGN=$(1) LAYOUT_DIR=build/$(1)/layout NETLIST=build/$(1)/synth/$(1).v \
	SDC_FILE=constraints/$(1).func.sdc PARTITION_DIR=$(SECTION_LAYOUT)
stage_name = $(word $(2),$(LAYOUT_STAGES_$(1)))
stage_odb = build/$(1)/layout/$(2)_$(call stage_name,$(1),$(2)).odb
stage_input = $(if $(filter 1,$(2)),build/$(1)/synth/$(1).v $(LAYOUT_NEEDS_$(1)),$(call stage_odb,$(1),$(shell expr $(2) - 1)))

define layout_stage
$(call stage_odb,$(1),$(2)): $(call stage_input,$(1),$(2)) flow/$(call stage_name,$(1),$(2)).tcl flow/load.tcl \
		$(wildcard flow/$(1)/*.tcl) constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	$(call layout_env,$(1)) $(LAYPNR) -exit flow/$(call stage_name,$(1),$(2)).tcl > $$(basename $$@).log 2>&1 \
		|| { tail -30 $$(basename $$@).log; exit 1; }
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach n,$(shell seq 1 $(words $(LAYOUT_STAGES_$(level)))),\
	$(eval $(call layout_stage,$(level),$(n)))))

SECTION_PLACED := $(call stage_odb,rx_section,$(words $(LAYOUT_STAGES_rx_section)))
TOP_PLACED := $(call stage_odb,rizhao_rx,$(words $(LAYOUT_STAGES_rizhao_rx)))

$(SECTION_LAYOUT)/rx_section.lef $(SECTION_LAYOUT)/rx_section_slow.lib &: $(SECTION_PLACED) flow/abstract.tcl
	$(call layout_env,rx_section) $(LAYPNR) -exit flow/abstract.tcl > $(SECTION_LAYOUT)/abstract.log 2>&1 \
		|| { tail -30 $(SECTION_LAYOUT)/abstract.log; exit 1; }

# PICTURES
# laypnr draws nothing, so OpenROAD draws the placed DEF.
$(SECTION_LAYOUT)/place.png: $(SECTION_PLACED) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(basename $<).def PICTURE_PNG=$(abspath $@) \
		$(OPENROAD) -exit flow/picture.tcl > $(basename $@).log 2>&1

$(TOP_LAYOUT)/place.png: $(TOP_PLACED) $(SECTION_LAYOUT)/rx_section.lef flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(basename $<).def PICTURE_PNG=$(abspath $@) \
		PICTURE_LEFS="$(SRAM_LEF) $(abspath $(SECTION_LAYOUT)/rx_section.lef)" \
		$(OPENROAD) -exit flow/picture.tcl > $(basename $@).log 2>&1

# CHECKS
.PHONY: layout-section layout-top layout-pictures floorplan-check

layout-section: $(SECTION_PLACED) $(SECTION_LAYOUT)/rx_section.lef
layout-top: $(TOP_PLACED)
layout-pictures: $(SECTION_LAYOUT)/place.png $(TOP_LAYOUT)/place.png

floorplan-check: $(SECTION_PLACED) $(TOP_PLACED)
	python3 checks/floorplan_check.py rx_section $(basename $(SECTION_PLACED)).def
	python3 checks/floorplan_check.py rizhao_rx $(basename $(TOP_PLACED)).def \
		--partition-lef $(SECTION_LAYOUT)/rx_section.lef
