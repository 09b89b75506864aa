# top-level testbench, built with Verilator from build/bench_top
BENCH_DIR := $(BUILD)/bench_top
BENCH_TOP := ewa_top_tb
BENCH_RUNS := workload reset_sys reset_link_out crc_backlog lateness partial_load \
              out_stall loop registers time_sync model_cases burst crc_resume out_reset_marker
BENCH_PERIOD_NS := 8.5

# The sign-off command's bench check runs every test with the simulator's seed 1, which sets the
# bench's random jitter of hit times; the same seed here gives its figures.
BENCH_SEED := +verilator+seed+1

IHP_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_CELLS := $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(IHP_REF)/sg13g2_io/verilog/sg13g2_io.v \
               $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
               $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_RTL := rtl/ewa_pkg.sv $(filter-out rtl/ewa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB := tb/top_bench_pkg.sv $(filter-out tb/top_bench_pkg.sv,$(sort $(wildcard tb/top_*.sv))) \
            tb/ewa_top_tb.sv

.PHONY: bench bench-build bench-fourstate bench-gates

$(BENCH_DIR)/$(BENCH_TOP): $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
	  -j $(THREADS) -Mdir $(BENCH_DIR)/obj -o ../$(BENCH_TOP) \
	  $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_DIR)/$(BENCH_TOP)

# every run from the repository root, as the sign-off bench check runs them
bench: $(BENCH_DIR)/$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD_NS) $(BENCH_SEED) > $(BENCH_DIR)/$$run.log 2>&1 \
	    || echo "exit status $$?" >> $(BENCH_DIR)/$$run.log; \
	  last=$$(grep -v "^- " $(BENCH_DIR)/$$run.log | tail -n 1); \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.log; then \
	    printf "%-16s pass  %6.2f s\n" $$run $$seconds; \
	  else \
	    printf "%-16s FAIL  %6.2f s  (%s)\n" $$run $$seconds $(BENCH_DIR)/$$run.log; failed=1; \
	  fi; \
	done; \
	grep -h "^FIGURE" $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_RUNS))) || true; \
	exit $$failed

# the workload run with the clock gates watched through its idle window; GATE_ARGS=+idle_gates_open
# opens them and must fail
GATE_TOP := ewa_top_gate_tb
GATE_ARGS ?=

$(BENCH_DIR)/$(GATE_TOP): $(BENCH_RTL) $(BENCH_TB) tb/ewa_top_gate_tb.sv
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(GATE_TOP) \
	  -j $(THREADS) -Mdir $(BENCH_DIR)/obj_gates -o ../$(GATE_TOP) \
	  $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_RTL) $(BENCH_TB) tb/ewa_top_gate_tb.sv > $(BENCH_DIR)/build_gates.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build_gates.log; exit 1; }

bench-gates: $(BENCH_DIR)/$(GATE_TOP)
	@$(BENCH_DIR)/$(GATE_TOP) +test=workload $(GATE_ARGS) +period_ns=$(BENCH_PERIOD_NS) $(BENCH_SEED) > $(BENCH_DIR)/gates.log 2>&1; \
	grep -E "^(ERROR|bench: [0-9]+ clock gates)" $(BENCH_DIR)/gates.log | head -20; \
	last=$$(grep -v "^- " $(BENCH_DIR)/gates.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/gates.log; then \
	  echo "gates pass"; \
	else \
	  echo "gates FAIL ($(BENCH_DIR)/gates.log)"; exit 1; \
	fi

# the same runs in the four-state simulator, whose command tools/checks.mk gives as
# fourstate_sim (arguments: top, cell library files, sources, plusargs)
bench-fourstate: $(BENCH_RTL) $(BENCH_TB)
	@$(if $(value fourstate_sim),true,echo "fourstate_sim is not defined: tools/checks.mk is missing"; exit 1)
	mkdir -p $(BENCH_DIR)/fourstate
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(call fourstate_sim,$(BENCH_TOP),$(BENCH_CELLS),$(BENCH_RTL) $(BENCH_TB),+test=$$run +period_ns=$(BENCH_PERIOD_NS)) \
	    > $(BENCH_DIR)/fourstate/$$run.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/fourstate/$$run.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/fourstate/$$run.log; then \
	    echo "$$run pass"; \
	  else \
	    echo "$$run FAIL ($(BENCH_DIR)/fourstate/$$run.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
