# ECO 1
# Included by the root Makefile after the layout includes. The patched copy
# of the RTL is synthesized as the base top is. eqcheck compares it with the
# base top's netlist register by register, which names the registers whose
# next state changed and the new ones, and flow/eco.tcl brings their cones
# into the base top's final database.
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_LIBS := --lib $(STDCELL_LIB) --lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
ECO1_CLOCKS := core_clk scan_clk $(foreach lane,$(shell seq 0 15),lane_clk_$(lane))

$(ECO1_SYNTH)/rizhao_rx.v: $(ECO1_RTL) tools/synth.tcl constraints/rizhao_rx.func.sdc | $(ECO1_SRC)/design.json
	mkdir -p $(@D)
	gatesyn tools/synth.tcl rizhao_rx $(@D) constraints/rizhao_rx.func.sdc $$(python3 -c \
		'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/design.json) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder. Exit 1 (a difference) is the expected outcome; the report must
# then name every differing point.
$(ECO1_DIR)/registers.txt: $(ECO1_SYNTH)/rizhao_rx.v $(TOP_SYNTH)/rizhao_rx.v $(SECTION_SYNTH)/rx_section.v tools/eco_compare.py
	set -e; work=$$(realpath $(ECO1_DIR))/compare; rm -rf $$work; mkdir -p $$work/in; \
	python3 tools/eco_compare.py box $(SECTION_SYNTH)/rx_section.v $$work/in/box.v; \
	cat $$work/in/box.v $(ECO1_SYNTH)/rizhao_rx.v > $$work/in/patched.v; \
	cat $$work/in/box.v $(TOP_SYNTH)/rizhao_rx.v > $$work/in/base.v; \
	cd $$work && { eqcheck in/patched.v in/base.v --top rizhao_rx $(ECO1_LIBS) --paired \
		$(foreach clock,$(ECO1_CLOCKS),--clock $(clock)) --const scan_en=0 --const test_mode=0 \
		--report report.json --log compare.log --threads $(SYNTH_THREADS) --wall 1200 > compare.out 2>&1 \
		&& status=0 || status=$$?; test $$status -eq 1 || { tail -20 compare.out; exit 1; }; }
	python3 tools/eco_compare.py registers $(ECO1_DIR)/compare/report.json $@

$(ECO1_DIR)/cones.tcl: $(ECO1_SYNTH)/rizhao_rx.v $(ECO1_DIR)/registers.txt flow/eco_cones.py
	python3 flow/eco_cones.py $(ECO1_SYNTH)/rizhao_rx.v $(ECO1_DIR)/registers.txt $@

# The ECO's layout folder also takes the base top's partition clock files,
# which the hand-off reads beside the final database.
ECO1_OUTPUTS := $(foreach file,final.odb final.def final_slow.spef final_fast.spef,$(ECO1_LAYOUT)/$(file))

$(ECO1_OUTPUTS) &: $(TOP_LAYOUT)/final.odb $(ECO1_DIR)/cones.tcl flow/eco.tcl flow/extract.tcl \
		tools/laypnr_route.tcl tools/laypnr_eco.tcl $(TOP_STAGE_COMMON)
	mkdir -p $(ECO1_LAYOUT)
	cp $(TOP_LAYOUT)/partition_clock.tcl $(TOP_LAYOUT)/rx_section_slow_tree.lib $(ECO1_LAYOUT)/
	$(call layout_env,rizhao_rx) LAYOUT_DIR=$(ECO1_LAYOUT) START_DB=$(TOP_LAYOUT)/final.odb ECO_CONES=$(ECO1_DIR)/cones.tcl \
		ECO_NAME=eco1 REPAIR_HOOK=tools/laypnr_route.tcl ECO_HOOK=tools/laypnr_eco.tcl \
		$(LAYPNR) -exit flow/eco.tcl > $(ECO1_LAYOUT)/eco1.log 2>&1 \
		|| { tail -30 $(ECO1_LAYOUT)/eco1.log; exit 1; }

# The ECO top is filled again from its own routed GDS.
$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/routed.gds flow/fill.py
	$(call fill_gds,$<,$@,rizhao_rx)

$(ECO1_LAYOUT)/routed.gds: $(ECO1_LAYOUT)/final.def $(SECTION_LAYOUT)/final.gds $(TOP_STAGE_DIR)/gds.py
	klayout -b -r $(TOP_STAGE_DIR)/gds.py -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) \
		-rd layer_map=$(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map \
		-rd lef_files="$(PLATFORM_LEFS) $(SRAM_LEF) $(abspath $(SECTION_LAYOUT)/rx_section.lef)" \
		-rd cell_gds="$(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_GDS) $(abspath $(SECTION_LAYOUT)/final.gds)" \
		> $(basename $@)_gds.log 2>&1 || { tail -20 $(basename $@)_gds.log; exit 1; }

.PHONY: eco1-synth eco1-layout
eco1-synth: $(ECO1_SYNTH)/rizhao_rx.v
eco1-layout: $(ECO1_OUTPUTS) $(ECO1_LAYOUT)/final.gds

# PARTITION ECOS
# ECO 2 to ECO 5 change the partition alone. Its patched RTL is
# synthesized as the partition is, compared with the netlist of the level
# that it starts from, and the cones of its changed and new registers go
# into that level's routed partition by the same script as ECO 1's. Its
# views are written as the partition's are, one corner a session. The top
# keeps ECO 1's layout, and its GDS takes the new partition.
# A new register leaves the points that read it undecided (exit 2), so a
# first compare names the new registers, which are then cut into inputs of
# both netlists. The second compare must end in a difference (exit 1). The
# job file lifts the report's limit of 16 differing points.
section_compare = (sed 's|@LIB@|$(STDCELL_LIB)|' tools/eqcheck_eco_section.yaml > $(1)/job.yaml && cd $(1) \
	&& { eqcheck --config job.yaml > compare.out 2>&1 && status=0 || status=$$?; \
	test $$status -eq $(2) || { tail -20 compare.out; exit 1; }; })

# The top's layout folder holds ECO 1's database, parasitics and partition
# clock files, which the checks and the hand-off read, and ECO 1's log,
# whose chain report the scan check compares.
ECO_TOP_FILES := final.odb final.def final_slow.spef final_fast.spef partition_clock.tcl rx_section_slow_tree.lib eco1.log

# Arguments: the ECO's name, its folder, the netlist and the layout folder
# of the partition that it starts from. The bench files in the synthesis
# list are only ordered before it, so that a bench patch alone does not lay
# the ECO out again.
define section_eco
$(2)/section/synth/rx_section.v: $(patsubst %,$(2)/src/%,$(filter rtl/%,$(SECTION_FILES))) tools/synth.tcl \
		constraints/rx_section.func.sdc | $(patsubst %,$(2)/src/%,$(filter-out rtl/%,$(SECTION_FILES))) $(2)/src/design.json
	mkdir -p $$(@D)
	gatesyn tools/synth.tcl rx_section $$(@D) constraints/rx_section.func.sdc $(patsubst %,$(2)/src/%,$(SECTION_FILES)) \
		> $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $$(@D)/synth.log

$(2)/registers.txt: $(2)/section/synth/rx_section.v $(3) tools/eco_compare.py tools/eqcheck_eco_section.yaml
	set -e; work=$$$$(realpath $(2))/compare; rm -rf $$$$work; mkdir -p $$$$work/new/in $$$$work/cut/in; \
	cp $(2)/section/synth/rx_section.v $$$$work/new/in/patched.v; \
	cp $(3) $$$$work/new/in/base.v; \
	$$(call section_compare,$$$$work/new,2); \
	python3 tools/eco_compare.py unpaired $$$$work/new/report.json $$$$work/new_registers.txt; \
	python3 tools/eco_compare.py cut $(2)/section/synth/rx_section.v $$$$work/new_registers.txt $$$$work/cut/in/patched.v; \
	python3 tools/eco_compare.py ports $(3) $$$$work/new_registers.txt $$$$work/cut/in/base.v; \
	$$(call section_compare,$$$$work/cut,1)
	python3 tools/eco_compare.py registers $(2)/compare/cut/report.json $$@ $(2)/compare/new_registers.txt

$(2)/cones.tcl: $(2)/section/synth/rx_section.v $(2)/registers.txt flow/eco_cones.py
	python3 flow/eco_cones.py $(2)/section/synth/rx_section.v $(2)/registers.txt $$@

# The view sessions start from the final stage's database, by its number.
$(foreach file,final.odb final.def final_slow.spef final_fast.spef,$(2)/section/layout/$(file)) &: \
		$(4)/final.odb $(2)/cones.tcl flow/eco.tcl flow/extract.tcl \
		flow/scene_report.tcl flow/load.tcl flow/modes.tcl flow/rx_section/settings.tcl tools/laypnr_eco.tcl
	mkdir -p $(2)/section/layout
	$$(call layout_env,rx_section) LAYOUT_DIR=$(2)/section/layout START_DB=$(4)/final.odb \
		ECO_CONES=$(2)/cones.tcl ECO_NAME=$(1) ECO_HOOK=tools/laypnr_eco.tcl \
		$$(LAYPNR) -exit flow/eco.tcl > $(2)/section/layout/$(1).log 2>&1 \
		|| { tail -30 $(2)/section/layout/$(1).log; exit 1; }
	ln -sf final.odb $(2)/section/layout/$(notdir $(SECTION_FINAL))

$(2)/section/layout/rx_section_%.lib: $(2)/section/layout/final.odb $(SECTION_VIEW_SDC) flow/abstract.tcl flow/extract.tcl
	$$(call layout_env,rx_section) LAYOUT_DIR=$(2)/section/layout SDC_FILE=$(SECTION_VIEW_SDC) CORNER=$$* \
		$$(LAYPNR) -exit flow/abstract.tcl > $(2)/section/layout/abstract_$$*.log 2>&1 \
		|| { tail -30 $(2)/section/layout/abstract_$$*.log; exit 1; }

$(2)/section/layout/rx_section_typ.lib: | $(2)/section/layout/rx_section_slow.lib
$(2)/section/layout/rx_section_fast.lib: | $(2)/section/layout/rx_section_typ.lib

$(2)/section/layout/rx_section.lef: $(2)/section/layout/rx_section_slow.lib
	@test -f $$@

$(2)/section/layout/routed.gds: $(2)/section/layout/final.def flow/gds.py
	klayout -b -r flow/gds.py -rd def_file=$$< -rd gds_file=$$@ \
		-rd layer_map=$(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map -rd lef_files="$(PLATFORM_LEFS)" \
		-rd cell_gds=$(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds > $$(basename $$@)_gds.log 2>&1 \
		|| { tail -20 $$(basename $$@)_gds.log; exit 1; }

$(2)/section/layout/final.gds: $(2)/section/layout/routed.gds flow/fill.py
	$$(call fill_gds,$$<,$$@,rx_section)

$(foreach file,$(ECO_TOP_FILES),$(2)/layout/$(file)) &: $(foreach file,$(ECO_TOP_FILES),$(ECO1_LAYOUT)/$(file))
	mkdir -p $(2)/layout
	cp $$^ $(2)/layout/

$(2)/layout/routed.gds: $(2)/layout/final.def $(2)/section/layout/rx_section.lef $(2)/section/layout/final.gds \
		$(TOP_STAGE_DIR)/gds.py
	klayout -b -r $(TOP_STAGE_DIR)/gds.py -rd def_file=$$(abspath $$<) -rd gds_file=$$(abspath $$@) \
		-rd layer_map=$(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map \
		-rd lef_files="$(PLATFORM_LEFS) $(SRAM_LEF) $(abspath $(2)/section/layout/rx_section.lef)" \
		-rd cell_gds="$(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_GDS) $(abspath $(2)/section/layout/final.gds)" \
		> $$(basename $$@)_gds.log 2>&1 || { tail -20 $$(basename $$@)_gds.log; exit 1; }

$(2)/layout/final.gds: $(2)/layout/routed.gds flow/fill.py
	$$(call fill_gds,$$<,$$@,rizhao_rx)

.PHONY: $(1)-synth $(1)-section-layout $(1)-layout
$(1)-synth: $(2)/section/synth/rx_section.v
$(1)-section-layout: $(foreach file,final.odb final.def final_slow.spef final_fast.spef,$(2)/section/layout/$(file)) \
	$(foreach corner,slow typ fast,$(2)/section/layout/rx_section_$(corner).lib) $(2)/section/layout/rx_section.lef \
	$(2)/section/layout/final.gds
$(1)-layout: $(1)-section-layout $(foreach file,$(ECO_TOP_FILES),$(2)/layout/$(file)) $(2)/layout/final.gds
endef

# A source that the patches leave alone is still copied by the staging.
$(filter-out $(ECO2_RTL),$(patsubst %,$(ECO2_SRC)/%,$(SECTION_FILES))): $(ECO2_SRC)/design.json
	@test -f $@
$(filter-out $(ECO3_RTL),$(patsubst %,$(ECO3_SRC)/%,$(SECTION_FILES))): $(ECO3_SRC)/design.json
	@test -f $@
$(filter-out $(ECO4_RTL),$(patsubst %,$(ECO4_SRC)/%,$(SECTION_FILES))): $(ECO4_SRC)/design.json
	@test -f $@
$(filter-out $(ECO5_RTL),$(patsubst %,$(ECO5_SRC)/%,$(SECTION_FILES))): $(ECO5_SRC)/design.json
	@test -f $@

# ECO 2 starts from the partition of release 1.4, ECO 3 from ECO 2's,
# ECO 4 from ECO 3's and ECO 5 from ECO 4's.
$(eval $(call section_eco,eco2,$(ECO2_DIR),$(SECTION_SYNTH)/rx_section.v,$(SECTION_LAYOUT)))
$(eval $(call section_eco,eco3,$(ECO3_DIR),$(ECO2_DIR)/section/synth/rx_section.v,$(ECO2_SECTION_LAYOUT)))
$(eval $(call section_eco,eco4,$(ECO4_DIR),$(ECO3_DIR)/section/synth/rx_section.v,$(ECO3_SECTION_LAYOUT)))
$(eval $(call section_eco,eco5,$(ECO5_DIR),$(ECO4_DIR)/section/synth/rx_section.v,$(ECO4_SECTION_LAYOUT)))
