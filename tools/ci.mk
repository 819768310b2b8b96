# PLACED PARTITION FOR CONTINUOUS INTEGRATION
# The last netlist of the flow that CI runs is the partition after global and
# detailed placement, with scan flops and chains in. eqcheck proves it against
# the RTL with scan_en held low; the scan outputs, which the RTL ties low, are
# taken off both sides.
SECTION_PLACE_STAGE := build/rx_section/layout/5_place.odb

.PHONY: equivalence-placed-section

equivalence-placed-section: $(SECTION_PLACE_STAGE) $(SECTION_SYNTH)/rx_section.v tools/eqcheck_section.yaml
	set -e; work=$$(realpath $(SECTION_SYNTH)); rm -rf $$work/eq_placed; mkdir -p $$work/eq_placed; \
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(SECTION_PLACE_STAGE)) $$work/eq_placed/placed.v > $$work/eq_placed/write.tcl; \
	laypnr -exit $$work/eq_placed/write.tcl > $$work/eq_placed/write.log 2>&1 || { tail -20 $$work/eq_placed/write.log; exit 1; }; \
	python3 checks/drop_port.py scan_out $$work/eq_placed/placed.v $$work/eq_placed/net.v; \
	gatesyn ref --top rx_section --lib $(STDCELL_LIB) --threads $(SYNTH_THREADS) --remove-port scan_out \
		--findings $$work/eq_placed/ref.findings -o $$work/eq_placed/ref.v $(SECTION_FILES) > $$work/eq_placed/ref.log 2>&1 \
		|| { tail -20 $$work/eq_placed/ref.log; exit 1; }; \
	sed -e 's|@LIB@|$(STDCELL_LIB)|' -e 's|eq/|eq_placed/|g' -e 's|eqcheck\.|eqcheck_placed.|' tools/eqcheck_section.yaml > $$work/eqcheck_placed.yaml; \
	cd $$work && eqcheck --config eqcheck_placed.yaml
