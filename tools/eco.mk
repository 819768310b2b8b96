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

# ECO 2
# The partition's patched RTL is synthesized as the partition is, compared
# with the partition's netlist, and the cones of its changed registers go
# into the routed partition by the same script as ECO 1's. Its views are
# written as the partition's are. The top keeps ECO 1's layout, and its GDS
# takes the new partition.
ECO2_SECTION_SYNTH := $(ECO2_DIR)/section/synth
ECO2_SECTION_DESIGN := $(ECO2_SRC)/designs/rx_section.json
ECO2_SECTION_CLOCKS := core_clk scan_clk lane_clk_0 lane_clk_1 lane_clk_2 lane_clk_3
ECO2_SECTION_SOURCES := $(patsubst %,$(ECO2_SRC)/%,$(SECTION_FILES))

$(filter-out $(ECO2_RTL),$(ECO2_SECTION_SOURCES)): $(ECO2_SRC)/design.json
	@test -f $@

$(ECO2_SECTION_SYNTH)/rx_section.v: $(ECO2_SECTION_SOURCES) tools/synth.tcl constraints/rx_section.func.sdc | $(ECO2_SRC)/design.json
	mkdir -p $(@D)
	gatesyn tools/synth.tcl rx_section $(@D) constraints/rx_section.func.sdc $(ECO2_SECTION_SOURCES) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# A new register leaves the points that read it undecided (exit 2), so a
# first compare names the new registers, which are then cut into inputs of
# both netlists. The second compare must end in a difference (exit 1).
eco2_compare = (cd $(1) && { eqcheck in/patched.v in/base.v --top rx_section --lib $(STDCELL_LIB) --paired \
	$(foreach clock,$(ECO2_SECTION_CLOCKS),--clock $(clock)) --const scan_en=0 --const test_mode=0 \
	--report report.json --log compare.log --threads $(SYNTH_THREADS) --wall 1200 > compare.out 2>&1 \
	&& status=0 || status=$$?; test $$status -eq $(2) || { tail -20 compare.out; exit 1; }; })

$(ECO2_DIR)/registers.txt: $(ECO2_SECTION_SYNTH)/rx_section.v $(SECTION_SYNTH)/rx_section.v tools/eco_compare.py
	set -e; work=$$(realpath $(ECO2_DIR))/compare; rm -rf $$work; mkdir -p $$work/new/in $$work/cut/in; \
	cp $(ECO2_SECTION_SYNTH)/rx_section.v $$work/new/in/patched.v; \
	cp $(SECTION_SYNTH)/rx_section.v $$work/new/in/base.v; \
	$(call eco2_compare,$$work/new,2); \
	python3 tools/eco_compare.py unpaired $$work/new/report.json $$work/new_registers.txt; \
	python3 tools/eco_compare.py cut $(ECO2_SECTION_SYNTH)/rx_section.v $$work/new_registers.txt $$work/cut/in/patched.v; \
	python3 tools/eco_compare.py ports $(SECTION_SYNTH)/rx_section.v $$work/new_registers.txt $$work/cut/in/base.v; \
	$(call eco2_compare,$$work/cut,1)
	python3 tools/eco_compare.py registers $(ECO2_DIR)/compare/cut/report.json $@ $(ECO2_DIR)/compare/new_registers.txt

$(ECO2_DIR)/cones.tcl: $(ECO2_SECTION_SYNTH)/rx_section.v $(ECO2_DIR)/registers.txt flow/eco_cones.py
	python3 flow/eco_cones.py $(ECO2_SECTION_SYNTH)/rx_section.v $(ECO2_DIR)/registers.txt $@

# The view sessions start from the final stage's database, by its number.
ECO2_SECTION_OUTPUTS := $(foreach file,final.odb final.def final_slow.spef final_fast.spef,$(ECO2_SECTION_LAYOUT)/$(file))

$(ECO2_SECTION_OUTPUTS) &: $(SECTION_LAYOUT)/final.odb $(ECO2_DIR)/cones.tcl flow/eco.tcl flow/extract.tcl \
		flow/scene_report.tcl flow/load.tcl flow/modes.tcl flow/rx_section/settings.tcl tools/laypnr_eco.tcl
	mkdir -p $(ECO2_SECTION_LAYOUT)
	$(call layout_env,rx_section) LAYOUT_DIR=$(ECO2_SECTION_LAYOUT) START_DB=$(SECTION_LAYOUT)/final.odb \
		ECO_CONES=$(ECO2_DIR)/cones.tcl ECO_NAME=eco2 ECO_HOOK=tools/laypnr_eco.tcl \
		$(LAYPNR) -exit flow/eco.tcl > $(ECO2_SECTION_LAYOUT)/eco2.log 2>&1 \
		|| { tail -30 $(ECO2_SECTION_LAYOUT)/eco2.log; exit 1; }
	ln -sf final.odb $(ECO2_SECTION_LAYOUT)/$(notdir $(SECTION_FINAL))

ECO2_SECTION_VIEWS := $(foreach corner,slow typ fast,$(ECO2_SECTION_LAYOUT)/rx_section_$(corner).lib)

$(ECO2_SECTION_LAYOUT)/rx_section_%.lib: $(ECO2_SECTION_LAYOUT)/final.odb $(SECTION_VIEW_SDC) flow/abstract.tcl flow/extract.tcl
	$(call layout_env,rx_section) LAYOUT_DIR=$(ECO2_SECTION_LAYOUT) SDC_FILE=$(SECTION_VIEW_SDC) CORNER=$* \
		$(LAYPNR) -exit flow/abstract.tcl > $(ECO2_SECTION_LAYOUT)/abstract_$*.log 2>&1 \
		|| { tail -30 $(ECO2_SECTION_LAYOUT)/abstract_$*.log; exit 1; }

$(ECO2_SECTION_LAYOUT)/rx_section_typ.lib: | $(ECO2_SECTION_LAYOUT)/rx_section_slow.lib
$(ECO2_SECTION_LAYOUT)/rx_section_fast.lib: | $(ECO2_SECTION_LAYOUT)/rx_section_typ.lib

$(ECO2_SECTION_LAYOUT)/rx_section.lef: $(ECO2_SECTION_LAYOUT)/rx_section_slow.lib
	@test -f $@

$(ECO2_SECTION_LAYOUT)/routed.gds: $(ECO2_SECTION_LAYOUT)/final.def flow/gds.py
	klayout -b -r flow/gds.py -rd def_file=$< -rd gds_file=$@ \
		-rd layer_map=$(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map -rd lef_files="$(PLATFORM_LEFS)" \
		-rd cell_gds=$(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds > $(basename $@)_gds.log 2>&1 \
		|| { tail -20 $(basename $@)_gds.log; exit 1; }

$(ECO2_SECTION_LAYOUT)/final.gds: $(ECO2_SECTION_LAYOUT)/routed.gds flow/fill.py
	$(call fill_gds,$<,$@,rx_section)

# The top's layout folder holds ECO 1's database, parasitics and partition
# clock files, which the checks and the hand-off read, and ECO 1's log,
# whose chain report the scan check compares.
ECO2_TOP_FILES := final.odb final.def final_slow.spef final_fast.spef partition_clock.tcl rx_section_slow_tree.lib eco1.log

$(foreach file,$(ECO2_TOP_FILES),$(ECO2_LAYOUT)/$(file)) &: $(foreach file,$(ECO2_TOP_FILES),$(ECO1_LAYOUT)/$(file))
	mkdir -p $(ECO2_LAYOUT)
	cp $^ $(ECO2_LAYOUT)/

$(ECO2_LAYOUT)/routed.gds: $(ECO2_LAYOUT)/final.def $(ECO2_SECTION_LAYOUT)/rx_section.lef $(ECO2_SECTION_LAYOUT)/final.gds \
		$(TOP_STAGE_DIR)/gds.py
	klayout -b -r $(TOP_STAGE_DIR)/gds.py -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) \
		-rd layer_map=$(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map \
		-rd lef_files="$(PLATFORM_LEFS) $(SRAM_LEF) $(abspath $(ECO2_SECTION_LAYOUT)/rx_section.lef)" \
		-rd cell_gds="$(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_GDS) $(abspath $(ECO2_SECTION_LAYOUT)/final.gds)" \
		> $(basename $@)_gds.log 2>&1 || { tail -20 $(basename $@)_gds.log; exit 1; }

$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/routed.gds flow/fill.py
	$(call fill_gds,$<,$@,rizhao_rx)

.PHONY: eco2-synth eco2-section-layout eco2-layout
eco2-synth: $(ECO2_SECTION_SYNTH)/rx_section.v
eco2-section-layout: $(ECO2_SECTION_OUTPUTS) $(ECO2_SECTION_VIEWS) $(ECO2_SECTION_LAYOUT)/rx_section.lef \
	$(ECO2_SECTION_LAYOUT)/final.gds
eco2-layout: eco2-section-layout $(foreach file,$(ECO2_TOP_FILES),$(ECO2_LAYOUT)/$(file)) $(ECO2_LAYOUT)/final.gds
