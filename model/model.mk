# PROTOCOL MODEL CHECK
MODEL_BUILD := build/model
MODEL_SECTIONS ?= 2 3

.PHONY: model
model: $(foreach n,$(MODEL_SECTIONS),$(MODEL_BUILD)/line_slots_$(n).ok)

$(MODEL_BUILD)/line_slots_%.ok: model/murphi/line_slots.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/NSEC: 2;/NSEC: $*;/' $< > $(MODEL_BUILD)/line_slots_$*.m
	rumur $(MODEL_BUILD)/line_slots_$*.m --output $(MODEL_BUILD)/line_slots_$*.c
	gcc -O2 -mcx16 -o $(MODEL_BUILD)/line_slots_$* $(MODEL_BUILD)/line_slots_$*.c -lpthread
	timeout 300 $(MODEL_BUILD)/line_slots_$* > $(MODEL_BUILD)/line_slots_$*.log 2>&1
	grep -q "No error found" $(MODEL_BUILD)/line_slots_$*.log
	test $$(grep -c 'cover ".*" hit' $(MODEL_BUILD)/line_slots_$*.log) -eq 5
	touch $@
