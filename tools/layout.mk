# LAYOUT
# Included by the root Makefile. Each stage of flow/ runs in its own laypnr
# session and leaves NUMBER_STAGE.odb and .def in build/LEVEL/layout/. The
# partition runs on to its routed, filled layout and GDS, and its views come
# from there.

LAYPNR ?= laypnr
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

LAYOUT_LEVELS := rx_section rizhao_rx
LAYOUT_STAGES_rx_section := floorplan pins scan_swap pdn place cts global_route detail_route final
LAYOUT_STAGES_rizhao_rx := floorplan macros pins scan_swap pdn place
SECTION_LAYOUT := build/rx_section/layout
TOP_LAYOUT := build/rizhao_rx/layout
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# The top starts from the routed partition's abstract and timing views. The
# tree stage reads the fast view as well as the slow one.
LAYOUT_NEEDS_rx_section :=
LAYOUT_NEEDS_rizhao_rx := $(SECTION_LAYOUT)/rx_section.lef \
	$(foreach corner,slow typ fast,$(SECTION_LAYOUT)/rx_section_$(corner).lib)

layout_env = DESIGN=$(1) LAYOUT_DIR=build/$(1)/layout NETLIST=build/$(1)/synth/$(1).v \
	SDC_FILE=constraints/$(1).func.sdc PARTITION_DIR=$(SECTION_LAYOUT) TREE_HOOK=tools/laypnr_tree.tcl
stage_name = $(word $(2),$(LAYOUT_STAGES_$(1)))
stage_odb = build/$(1)/layout/$(2)_$(call stage_name,$(1),$(2)).odb
stage_input = $(if $(filter 1,$(2)),build/$(1)/synth/$(1).v $(LAYOUT_NEEDS_$(1)),$(call stage_odb,$(1),$(shell expr $(2) - 1)))

# Scripts that a stage sources besides its own and the level's.
STAGE_SCRIPTS_place := flow/scan_stitch.tcl
STAGE_SCRIPTS_cts := flow/clock_report.tcl tools/laypnr_tree.tcl
STAGE_SCRIPTS_global_route := flow/clock_report.tcl flow/spare_cells.tcl
STAGE_SCRIPTS_final := flow/clock_report.tcl flow/extract.tcl

define layout_stage
$(call stage_odb,$(1),$(2)): $(call stage_input,$(1),$(2)) flow/$(call stage_name,$(1),$(2)).tcl flow/load.tcl \
		$(STAGE_SCRIPTS_$(call stage_name,$(1),$(2))) $(wildcard flow/$(1)/*.tcl) constraints/$(1).func.sdc \
		constraints/$(1).shift.sdc
	@mkdir -p $$(@D)
	$(call layout_env,$(1)) $(LAYPNR) -exit flow/$(call stage_name,$(1),$(2)).tcl > $$(basename $$@).log 2>&1 \
		|| { tail -30 $$(basename $$@).log; exit 1; }
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach n,$(shell seq 1 $(words $(LAYOUT_STAGES_$(level)))),\
	$(eval $(call layout_stage,$(level),$(n)))))

SECTION_PLACED := $(call stage_odb,rx_section,5)
SECTION_FINAL := $(call stage_odb,rx_section,$(words $(LAYOUT_STAGES_rx_section)))
TOP_PLACED := $(call stage_odb,rizhao_rx,$(words $(LAYOUT_STAGES_rizhao_rx)))

# FINAL LAYOUT
# The last stage writes final.odb and final.def beside its numbered files.
$(SECTION_LAYOUT)/final.odb $(SECTION_LAYOUT)/final.def: $(SECTION_FINAL)
	@test -f $@

KIT_DIR := $(PDK_ROOT)/ihp-sg13g2
PLATFORM_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# The routed layout's GDS, then the fill stage's, which is the final one.
FILL_THREADS ?= 4
fill_gds = klayout -b -r flow/fill.py -rd in_gds=$(abspath $(1)) -rd out_gds=$(abspath $(2)) -rd level=$(3) \
	-rd report=$(abspath $(basename $(2)))_fill.rpt -rd threads=$(FILL_THREADS) > $(basename $(2))_fill.log 2>&1 \
	|| { tail -20 $(basename $(2))_fill.log; exit 1; }

$(SECTION_LAYOUT)/final.gds: $(SECTION_LAYOUT)/routed.gds flow/fill.py
	$(call fill_gds,$<,$@,rx_section)

$(SECTION_LAYOUT)/routed.gds: $(SECTION_LAYOUT)/final.def flow/gds.py
	klayout -b -r flow/gds.py -rd def_file=$< -rd gds_file=$@ \
		-rd layer_map=$(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map -rd lef_files="$(PLATFORM_LEFS)" \
		-rd cell_gds=$(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds > $(basename $@)_gds.log 2>&1 \
		|| { tail -20 $(basename $@)_gds.log; exit 1; }

# VIEWS FOR THE TOP
# One laypnr session per corner, each with only that corner's Liberty, on
# the routed partition. The SDC copy drops set_driving_cell, whose slow
# library cell would otherwise be counted into every arc of every view.
SECTION_VIEW_SDC := $(SECTION_LAYOUT)/views.sdc
SECTION_VIEW_LIBS := $(foreach corner,slow typ fast,$(SECTION_LAYOUT)/rx_section_$(corner).lib)

$(SECTION_VIEW_SDC): constraints/rx_section.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(SECTION_LAYOUT)/rx_section_%.lib: $(SECTION_FINAL) $(SECTION_VIEW_SDC) flow/abstract.tcl flow/extract.tcl
	$(call layout_env,rx_section) SDC_FILE=$(SECTION_VIEW_SDC) CORNER=$* $(LAYPNR) -exit flow/abstract.tcl \
		> $(SECTION_LAYOUT)/abstract_$*.log 2>&1 || { tail -30 $(SECTION_LAYOUT)/abstract_$*.log; exit 1; }

# One session at a time, also under a parallel make.
$(SECTION_LAYOUT)/rx_section_typ.lib: | $(SECTION_LAYOUT)/rx_section_slow.lib
$(SECTION_LAYOUT)/rx_section_fast.lib: | $(SECTION_LAYOUT)/rx_section_typ.lib

# The slow session writes the abstract too.
$(SECTION_LAYOUT)/rx_section.lef: $(SECTION_LAYOUT)/rx_section_slow.lib
	@test -f $@

# PICTURES
# laypnr draws nothing, so OpenROAD draws the placed and the final DEF.
$(SECTION_LAYOUT)/place.png: $(SECTION_PLACED) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(basename $<).def PICTURE_PNG=$(abspath $@) \
		$(OPENROAD) -exit flow/picture.tcl > $(basename $@).log 2>&1

$(SECTION_LAYOUT)/final.png: $(SECTION_LAYOUT)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) \
		$(OPENROAD) -exit flow/picture.tcl > $(basename $@)_png.log 2>&1

$(TOP_LAYOUT)/place.png: $(TOP_PLACED) $(SECTION_LAYOUT)/rx_section.lef flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(basename $<).def PICTURE_PNG=$(abspath $@) \
		PICTURE_LEFS="$(SRAM_LEF) $(abspath $(SECTION_LAYOUT)/rx_section.lef)" \
		$(OPENROAD) -exit flow/picture.tcl > $(basename $@).log 2>&1

# CHECKS
.PHONY: layout-section section-views layout-top layout-pictures floorplan-check

layout-section: $(SECTION_LAYOUT)/final.def $(SECTION_LAYOUT)/final.gds
section-views: $(SECTION_VIEW_LIBS) $(SECTION_LAYOUT)/rx_section.lef
layout-top: $(TOP_PLACED)
layout-pictures: $(SECTION_LAYOUT)/place.png $(SECTION_LAYOUT)/final.png $(TOP_LAYOUT)/place.png

floorplan-check: $(SECTION_PLACED) $(TOP_PLACED)
	python3 checks/floorplan_check.py rx_section $(basename $(SECTION_PLACED)).def
	python3 checks/floorplan_check.py rizhao_rx $(basename $(TOP_PLACED)).def \
		--partition-lef $(SECTION_LAYOUT)/rx_section.lef
