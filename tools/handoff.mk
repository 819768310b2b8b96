# HAND-OFF VIEWS
# GDS, abstracts, netlists, parasitics, the partition's timing views,
# constraints and pin orders of both levels, collected in one folder.
HANDOFF := build/handoff
CORNERS := slow typ fast

.PHONY: handoff

handoff: layout-section section-views layout-top-final layout-top-corners
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(SECTION_LAYOUT)/final.gds $(HANDOFF)/rx_section.gds
	cp $(TOP_LAYOUT)/final.gds $(HANDOFF)/rizhao_rx.gds
	cp $(SECTION_LAYOUT)/rx_section.lef $(HANDOFF)/
	for corner in $(CORNERS); do \
		cp $(SECTION_LAYOUT)/rx_section_$$corner.lib $(HANDOFF)/ && \
		cp $(SECTION_LAYOUT)/final_$$corner.spef $(HANDOFF)/rx_section_$$corner.spef && \
		cp $(TOP_LAYOUT)/final_$$corner.spef $(HANDOFF)/rizhao_rx_$$corner.spef || exit 1; \
	done
	cp constraints/rx_section.func.sdc constraints/rx_section.shift.sdc \
		constraints/rizhao_rx.func.sdc constraints/rizhao_rx.shift.sdc $(HANDOFF)/
	DESIGN=rx_section LAYOUT_DIR=$(SECTION_LAYOUT) HANDOFF_DIR=$(HANDOFF) WRITE_LEF=0 \
		$(LAYPNR) -exit flow/handoff.tcl > $(HANDOFF)/rx_section.log 2>&1 || { tail -20 $(HANDOFF)/rx_section.log; exit 1; }
	DESIGN=rizhao_rx LAYOUT_DIR=$(TOP_LAYOUT) HANDOFF_DIR=$(HANDOFF) WRITE_LEF=1 \
		$(LAYPNR) -exit flow/handoff.tcl > $(HANDOFF)/rizhao_rx.log 2>&1 || { tail -20 $(HANDOFF)/rizhao_rx.log; exit 1; }
	python3 flow/pin_order.py $(SECTION_LAYOUT)/final.def $(HANDOFF)/rx_section.pins.csv
	python3 flow/pin_order.py $(TOP_LAYOUT)/final.def $(HANDOFF)/rizhao_rx.pins.csv
	rm $(HANDOFF)/*.log
	ls $(HANDOFF)
