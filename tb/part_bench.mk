# partition testbench in Verilator: make bench-part
PDK_ROOT ?= /opt/pdk
PART_BENCH_DIR := $(BUILD)/bench_part
PART_BENCH_TESTS := remap sort close_age exact_age crc overflow reuse mask drop gating wrap judging
PART_BENCH_PERIOD_NS := 8.5
PART_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PART_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# units of the top are left out, everything else in rtl/ belongs to the partition
PART_TOP_UNITS := ewa_top link_rx link_rx_sys link_capture link_crc link_frame async_fifo boundary_fifo \
	merge_arbiter bucket_buffer framer out_phy map_broadcast nco loop_filter phase_detector time_counter time_sync \
	spi_slave regfile reset_ctrl clock_mux clock_inv
PART_RTL ?= rtl/ewa_pkg.sv $(filter-out rtl/ewa_pkg.sv $(foreach unit,$(PART_TOP_UNITS),rtl/$(unit).sv rtl/lib/$(unit).sv), \
	$(sort $(wildcard rtl/*.sv rtl/lib/*.sv)))
PART_MODELS := $(PART_SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(PART_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(PART_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PART_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(PART_CELL_DIR)/sg13g2_stdcell.v \
	$(PART_CELL_DIR)/sg13g2_udp.v
PART_BENCH_FILES := $(sort $(wildcard tb/part_*.sv)) tb/ewa_part_tb.sv
PART_CASES := $(foreach test,$(PART_BENCH_TESTS),tests/cases/part_$(test).hex)

.PHONY: bench-part bench-part-cases bench-part-gates
bench-part: $(PART_BENCH_DIR)/ewa_part_tb
	@test -f rtl/ewa_part.sv || test -n "$(findstring ewa_part,$(PART_RTL))" || { echo "no partition RTL"; exit 1; }
	@status=0; \
	for test in $(PART_BENCH_TESTS); do \
	  timeout 60 $(PART_BENCH_DIR)/ewa_part_tb +test=$$test +period_ns=$(PART_BENCH_PERIOD_NS) +verilator+quiet \
	    > $(PART_BENCH_DIR)/$$test.log 2>&1; \
	  result=$$(tail -n 1 $(PART_BENCH_DIR)/$$test.log); \
	  if [ "$$result" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(PART_BENCH_DIR)/$$test.log; then \
	    echo "$$test: pass"; \
	  else \
	    echo "$$test: FAIL ($(PART_BENCH_DIR)/$$test.log)"; grep -m 5 "ERROR" $(PART_BENCH_DIR)/$$test.log; status=1; \
	  fi; \
	done; \
	exit $$status

$(PART_BENCH_DIR)/ewa_part_tb: $(PART_RTL) $(PART_BENCH_FILES) $(PART_CASES)
	@test -f rtl/ewa_part.sv || test -n "$(findstring ewa_part,$(PART_RTL))" || { echo "no partition RTL"; exit 1; }
	mkdir -p $(PART_BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module ewa_part_tb --Mdir $(PART_BENCH_DIR)/obj_dir -o ../ewa_part_tb \
	  $(PART_RTL) $(PART_MODELS) $(PART_BENCH_FILES) > $(PART_BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(PART_BENCH_DIR)/build.log; exit 1; }

bench-part-cases:
	python3 tests/gen_cases.py

# the gating case with the clock gates watched through its idle windows; PART_GATE_ARGS=+idle_gates_open
# opens them and must fail
$(PART_BENCH_DIR)/ewa_part_gate_tb: $(PART_RTL) $(PART_BENCH_FILES) tb/ewa_part_gate_tb.sv $(PART_CASES)
	mkdir -p $(PART_BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module ewa_part_gate_tb --Mdir $(PART_BENCH_DIR)/obj_gates -o ../ewa_part_gate_tb \
	  $(PART_RTL) $(PART_MODELS) $(PART_BENCH_FILES) tb/ewa_part_gate_tb.sv > $(PART_BENCH_DIR)/build_gates.log 2>&1 \
	  || { tail -n 30 $(PART_BENCH_DIR)/build_gates.log; exit 1; }

PART_GATE_ARGS ?=

bench-part-gates: $(PART_BENCH_DIR)/ewa_part_gate_tb
	@timeout 60 $(PART_BENCH_DIR)/ewa_part_gate_tb +test=gating $(PART_GATE_ARGS) +period_ns=$(PART_BENCH_PERIOD_NS) \
	  +verilator+quiet > $(PART_BENCH_DIR)/gates.log 2>&1; \
	grep -E "^(ERROR|idle window)" $(PART_BENCH_DIR)/gates.log | head -20; \
	if grep -v "^- " $(PART_BENCH_DIR)/gates.log | tail -n 1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $(PART_BENCH_DIR)/gates.log; then \
	  echo "gates pass"; \
	else \
	  echo "gates FAIL ($(PART_BENCH_DIR)/gates.log)"; exit 1; \
	fi
