# TOP-LEVEL TESTBENCH

BENCH_DIR    := build/bench
BENCH_TOP    := rizhao_tb
BENCH_PERIOD := 8.333
SRAM_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

BENCH_TB := tb/rizhao_tb_pkg.sv \
            $(filter-out tb/rizhao_tb_pkg.sv tb/rizhao_tb.sv,$(wildcard tb/*.sv)) \
            tb/rizhao_tb.sv

BENCH_FILES := $(wildcard rtl/*.sv) \
               $(wildcard tb/cells/*.sv) \
               $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(BENCH_TB)

# FUNCTIONAL selects the SRAM model's plain behavioural branch, without its
# timing checks.
BENCH_FLAGS := --binary --timing --top-module $(BENCH_TOP) --timescale 1ns/1ps \
               +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
               -j 4 --Mdir $(BENCH_DIR)/obj -o ../$(BENCH_TOP)

# One entry a run; commas separate plusargs.
BENCH_RUNS := test=workload test=rotation test=ppm test=three_byte test=skew test=all_lost \
              test=config_frame test=config test=rejoin test=frame_end \
              test=resets,seed=3 test=lane_resets,seed=5

# PARTITION BENCH
SECTION_DIR   := $(BENCH_DIR)/section
SECTION_TOP   := rx_section_tb
SECTION_RTL   := rtl/cdc_sync.sv rtl/rst_sync.sv rtl/clk_gate.sv rtl/clk_mux.sv rtl/dec_8b10b.sv \
                 rtl/comma_align.sv rtl/lane_rx.sv rtl/eb_read.sv rtl/sec_lock_ctrl.sv rtl/deskew.sv \
                 rtl/lane_map.sv rtl/packer.sv rtl/pair_fifo.sv rtl/rx_section.sv
SECTION_FILES := $(SECTION_RTL) $(wildcard tb/cells/*.sv) tb/rizhao_tb_pkg.sv tb/section/rx_section_tb.sv
SECTION_FLAGS := --binary --timing --top-module $(SECTION_TOP) --timescale 1ns/1ps \
                 -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir $(SECTION_DIR)/obj -o ../$(SECTION_TOP)

.PHONY: bench bench-build bench-one bench-vectors bench-section

bench-build: $(BENCH_DIR)/$(BENCH_TOP)

$(BENCH_DIR)/$(BENCH_TOP): $(BENCH_FILES)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || \
		{ tail -40 $(BENCH_DIR)/build.log; exit 1; }

$(SECTION_DIR)/$(SECTION_TOP): $(SECTION_FILES)
	@mkdir -p $(SECTION_DIR)
	verilator $(SECTION_FLAGS) $(SECTION_FILES) > $(SECTION_DIR)/build.log 2>&1 || \
		{ tail -40 $(SECTION_DIR)/build.log; exit 1; }

bench-section: $(SECTION_DIR)/$(SECTION_TOP)
	@$(SECTION_DIR)/$(SECTION_TOP) +seed=1 +period_ns=$(BENCH_PERIOD) > $(SECTION_DIR)/seed_1.log 2>&1; \
	verdict=$$(grep -v -E '^(- |FIGURE )' $(SECTION_DIR)/seed_1.log | tail -n 1); \
	if [ "$$verdict" = "BENCH PASS" ]; then \
		printf '%-28s PASS\n' "$(SECTION_TOP) +seed=1"; \
	else \
		printf '%-28s FAIL\n' "$(SECTION_TOP) +seed=1"; \
		grep -m 3 -E 'MISMATCH|first mismatch|BENCH FAIL|%Error' $(SECTION_DIR)/seed_1.log; \
		exit 1; \
	fi

bench: bench-build bench-section
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | tr ',=' '__'); \
		args=$$(echo +$$run | sed 's/,/ +/g'); \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
		end=$$(date +%s.%N); \
		seconds=$$(awk "BEGIN { print $$end - $$start }"); \
		verdict=$$(grep -v -E '^(- |FIGURE )' $(BENCH_DIR)/$$name.log | tail -n 1); \
		if [ "$$verdict" = "BENCH PASS" ]; then \
			printf '%-28s PASS %6.2f s\n' "$$args" $$seconds; \
		else \
			printf '%-28s FAIL %6.2f s\n' "$$args" $$seconds; \
			grep -m 3 -E 'MISMATCH|first mismatch|BENCH FAIL|%Error' $(BENCH_DIR)/$$name.log; \
			failed=1; \
		fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/*.log; \
	exit $$failed

bench-one: bench-build
	@test -n "$(TEST)" || { echo "usage: make bench-one TEST=name [SEED=n]"; exit 1; }
	$(BENCH_DIR)/$(BENCH_TOP) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(BENCH_PERIOD)

bench-vectors:
	python3 model/make_vectors.py
