# TOP LAYOUT
# The stages of rizhao_rx after placement, from flow/rizhao_rx/stages/, each
# in a laypnr session of its own like the stages of layout.mk. They number
# on from 6_place and save NUMBER_STAGE.odb and .def in build/rizhao_rx/layout/.

TOP_STAGE_DIR := flow/rizhao_rx/stages
TOP_STAGE_COMMON := flow/load.tcl flow/modes.tcl flow/rizhao_rx/settings.tcl flow/scene_report.tcl
SECTION_ROUTED := $(SECTION_LAYOUT)/final.odb $(SECTION_LAYOUT)/final_slow.spef $(SECTION_LAYOUT)/rx_section_slow.lib
SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
TOP_PICTURE_LEFS := $(SRAM_LEF) $(abspath $(SECTION_LAYOUT)/rx_section.lef)

top_stage = $(call layout_env,rizhao_rx) REPAIR_HOOK=tools/laypnr_route.tcl $(LAYPNR) -exit $(TOP_STAGE_DIR)/$(1).tcl > $(TOP_LAYOUT)/$(2).log 2>&1 \
	|| { tail -30 $(TOP_LAYOUT)/$(2).log; exit 1; }

# GLOBAL ROUTE OF THE PLACEMENT
$(TOP_LAYOUT)/7_groute.odb: $(TOP_PLACED) $(TOP_STAGE_DIR)/groute.tcl $(TOP_STAGE_DIR)/layers.tcl flow/load.tcl
	$(call top_stage,groute,7_groute)

# PARTITION CLOCK
# Mean core_clk latency of the routed partition's sinks, and the view copy
# that the tree is built against.
$(TOP_LAYOUT)/partition_clock.tcl $(TOP_LAYOUT)/rx_section_slow_tree.lib &: $(SECTION_ROUTED) $(TOP_STAGE_DIR)/partition_clock.tcl
	@mkdir -p $(TOP_LAYOUT)
	LAYOUT_DIR=$(TOP_LAYOUT) PARTITION_DIR=$(SECTION_LAYOUT) $(LAYPNR) -exit $(TOP_STAGE_DIR)/partition_clock.tcl \
		> $(TOP_LAYOUT)/partition_clock.log 2>&1 || { tail -30 $(TOP_LAYOUT)/partition_clock.log; exit 1; }

# CLOCK TREE, HOLD, ROUTE
$(TOP_LAYOUT)/8_cts.odb: $(TOP_LAYOUT)/7_groute.odb $(TOP_LAYOUT)/partition_clock.tcl $(TOP_LAYOUT)/rx_section_slow_tree.lib \
		$(TOP_STAGE_DIR)/cts.tcl $(TOP_STAGE_DIR)/clock_tree.tcl tools/laypnr_tree.tcl $(TOP_STAGE_COMMON)
	$(call top_stage,cts,8_cts)

$(TOP_LAYOUT)/9_route.odb: $(TOP_LAYOUT)/8_cts.odb $(TOP_STAGE_DIR)/route.tcl $(TOP_STAGE_DIR)/layers.tcl tools/laypnr_route.tcl flow/spare_cells.tcl \
		$(TOP_STAGE_COMMON)
	$(call top_stage,route,9_route)

# The ECO times the slow and fast corners on their own extractions.
$(TOP_LAYOUT)/10_eco.odb: $(TOP_LAYOUT)/9_route.odb $(TOP_STAGE_DIR)/eco.tcl flow/extract.tcl tools/laypnr_route.tcl \
		$(TOP_STAGE_COMMON)
	$(call layout_env,rizhao_rx) REPAIR_HOOK=tools/laypnr_route.tcl $(LAYPNR) -exit $(TOP_STAGE_DIR)/eco.tcl \
		> $(TOP_LAYOUT)/10_eco.log 2>&1 || { tail -30 $(TOP_LAYOUT)/10_eco.log; exit 1; }

$(TOP_LAYOUT)/11_final.odb $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.def &: $(TOP_LAYOUT)/10_eco.odb \
		$(TOP_STAGE_DIR)/final.tcl $(TOP_STAGE_DIR)/clock_tree.tcl flow/extract.tcl $(TOP_STAGE_COMMON)
	$(call top_stage,final,11_final)

# GDS
# The top's cells, SRAMs and partitions all come from their own GDS, the
# partitions' with their fill. The top's fill is drawn last.
$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/routed.gds flow/fill.py
	$(call fill_gds,$<,$@,rizhao_rx)

$(TOP_LAYOUT)/routed.gds: $(TOP_LAYOUT)/final.def $(SECTION_LAYOUT)/final.gds $(TOP_STAGE_DIR)/gds.py
	klayout -b -r $(TOP_STAGE_DIR)/gds.py -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) \
		-rd layer_map=$(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map \
		-rd lef_files="$(PLATFORM_LEFS) $(SRAM_LEF) $(abspath $(SECTION_LAYOUT)/rx_section.lef)" \
		-rd cell_gds="$(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_GDS) $(abspath $(SECTION_LAYOUT)/final.gds)" \
		> $(basename $@)_gds.log 2>&1 || { tail -20 $(basename $@)_gds.log; exit 1; }

# PICTURES
# OpenROAD draws the globally routed placement and its own global route's
# congestion map, which takes a few minutes.
$(TOP_LAYOUT)/layout.png $(TOP_LAYOUT)/congestion.png &: $(TOP_LAYOUT)/7_groute.odb $(TOP_STAGE_DIR)/pictures.tcl
	QT_QPA_PLATFORM=offscreen PARTITION_DIR=$(SECTION_LAYOUT) PICTURE_DEF=$(TOP_LAYOUT)/7_groute.def \
		PICTURE_DIR=$(abspath $(TOP_LAYOUT)) PICTURE_CONGESTION=1 PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
		$(OPENROAD) -exit $(TOP_STAGE_DIR)/pictures.tcl > $(TOP_LAYOUT)/pictures.log 2>&1 \
		|| { tail -20 $(TOP_LAYOUT)/pictures.log; exit 1; }

# The README's picture: the floorplan of the delivered top's GDS, its partitions,
# SRAMs, standard cells by kind and spare groups, without wires or the power grid, for
# example make readme-picture README_PICTURE_TOP=DIR README_PICTURE=FILE.
README_PICTURE_TOP ?= $(ECO5_LAYOUT)
README_PICTURE ?= doc/images/rizhao_rx.png
$(README_PICTURE): $(README_PICTURE_TOP)/final.gds flow/gds_picture.py $(SPARE_CENTRES)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds_picture.py -rd gds=$(abspath $<) -rd png=$(abspath $@) \
		-rd width=950 -rd plan=1 -rd spares=$(abspath $(SPARE_CENTRES))

.PHONY: layout-top-groute layout-top-cts layout-top-route layout-top-eco layout-top-final layout-top-pictures readme-picture
layout-top-groute: $(TOP_LAYOUT)/7_groute.odb
layout-top-cts: $(TOP_LAYOUT)/8_cts.odb
layout-top-route: $(TOP_LAYOUT)/9_route.odb
layout-top-eco: $(TOP_LAYOUT)/10_eco.odb
layout-top-final: $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.gds
layout-top-pictures: $(TOP_LAYOUT)/layout.png $(TOP_LAYOUT)/congestion.png
readme-picture: $(README_PICTURE)

# OTHER CORNERS
# The flow times the slow corner on extracted wires. These time the routed
# top at the typical and fast corners, each alone on its own extraction.
TOP_CORNER_REPORTS := $(foreach corner,typ fast,$(TOP_LAYOUT)/reports/final_$(corner)_hold.rpt)
$(TOP_LAYOUT)/reports/final_%_hold.rpt: $(TOP_LAYOUT)/10_eco.odb $(TOP_STAGE_DIR)/corner_check.tcl flow/extract.tcl \
		$(TOP_STAGE_COMMON)
	$(call layout_env,rizhao_rx) CORNER=$* $(LAYPNR) -exit $(TOP_STAGE_DIR)/corner_check.tcl \
		> $(TOP_LAYOUT)/corner_$*.log 2>&1 || { tail -30 $(TOP_LAYOUT)/corner_$*.log; exit 1; }

.PHONY: layout-top-corners
layout-top-corners: $(TOP_CORNER_REPORTS)
