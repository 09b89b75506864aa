# drill tests: each must fail on the released design and pass on the drilled one
PDK_ROOT ?= /opt/pdk
DRILL_BENCH_DIR := $(BUILD)/drill_bench
DRILL_THREADS ?= 3
DRILL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DRILL_CELLS := $(sort $(wildcard $(DRILL_KIT)/sg13g2_stdcell/verilog/*.v)) \
	$(DRILL_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(DRILL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(DRILL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(DRILL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(DRILL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
DRILL_PAD_MODELS := flow/ewa_top/views/bondpad_70x70.v
DRILL_RTL_NAMES := ewa_pkg.sv $(filter-out ewa_pkg.sv,$(sort $(notdir $(wildcard rtl/*.sv))))
DRILL_TOP_MODELS := tb/top_bench_pkg.sv $(filter-out tb/top_bench_pkg.sv,$(sort $(wildcard tb/top_*.sv)))
DRILL_PART_TB := eco/drill/tb/drill_part_tb.sv
DRILL_TOP_TB := eco/drill/tb/drill_top_tb.sv

# netlists for drill-tests-netlist
DRILL_PART_NETLIST_BASE ?=
DRILL_PART_NETLIST_PATCHED ?=
DRILL_TOP_NETLIST_BASE ?=
DRILL_TOP_NETLIST_PATCHED ?=

# +idle_start holds the partition's strobe from a cycle with no word on its way to the remap
DRILL_PART_ARGS ?=

.PHONY: drill-tests-rtl drill-tests-netlist

# drilled copies of rtl/: the partition's patch alone, and both patches for the top
$(DRILL_BENCH_DIR)/part/stamp: $(wildcard rtl/*.sv) eco/drill/ewa_part.rtl.patch
	rm -rf $(DRILL_BENCH_DIR)/part && mkdir -p $(DRILL_BENCH_DIR)/part
	cp -r rtl $(DRILL_BENCH_DIR)/part/rtl
	patch -s -p1 -d $(DRILL_BENCH_DIR)/part < eco/drill/ewa_part.rtl.patch
	touch $@

$(DRILL_BENCH_DIR)/top/stamp: $(wildcard rtl/*.sv) eco/drill/ewa_part.rtl.patch eco/drill/ewa_top.rtl.patch
	rm -rf $(DRILL_BENCH_DIR)/top && mkdir -p $(DRILL_BENCH_DIR)/top
	cp -r rtl $(DRILL_BENCH_DIR)/top/rtl
	patch -s -p1 -d $(DRILL_BENCH_DIR)/top < eco/drill/ewa_part.rtl.patch
	patch -s -p1 -d $(DRILL_BENCH_DIR)/top < eco/drill/ewa_top.rtl.patch
	touch $@

# one bench binary: $(1) binary, $(2) bench module, $(3) sources
define drill-build
	mkdir -p $(dir $(1))
	verilator --binary --timing --timescale 1ns/1ps -j $(DRILL_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --top-module $(2) --Mdir $(1)_obj -o ../$(notdir $(1)) \
	  $(addprefix -v ,$(DRILL_CELLS)) $(3) > $(1).build.log 2>&1 \
	  || { tail -n 30 $(1).build.log; exit 1; }
endef

# one run against its expected result: $(1) name, $(2) command, $(3) pass or fail, $(4) plusargs
define drill-run
	start=$$(date +%s.%N); \
	log=$(DRILL_BENCH_DIR)/$(1).log; \
	$(2) +period_ns=8.5 $(4) > $$log 2>&1 || echo "exit status $$?" >> $$log; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if grep -v "^- " $$log | tail -n 1 | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then \
	  result=pass; \
	else \
	  result=fail; \
	fi; \
	if [ $$result = $(3) ]; then verdict="as expected"; else verdict="NOT AS EXPECTED"; failed=1; fi; \
	printf "%-24s %-5s %-16s %7.2f s  %s\n" $(1) $$result "$$verdict" $$seconds $$log; \
	if [ $$result = fail ]; then grep -m 3 "^ERROR" $$log | sed "s/^/    /"; fi;
endef

# rtl
$(DRILL_BENCH_DIR)/rtl/part_released: $(addprefix rtl/,$(DRILL_RTL_NAMES)) $(DRILL_PART_TB)
	$(call drill-build,$@,drill_part_tb,$(addprefix rtl/,$(DRILL_RTL_NAMES)) $(DRILL_PART_TB))

$(DRILL_BENCH_DIR)/rtl/part_drilled: $(DRILL_BENCH_DIR)/part/stamp $(DRILL_PART_TB)
	$(call drill-build,$@,drill_part_tb,$(addprefix $(DRILL_BENCH_DIR)/part/rtl/,$(DRILL_RTL_NAMES)) $(DRILL_PART_TB))

$(DRILL_BENCH_DIR)/rtl/top_released: $(addprefix rtl/,$(DRILL_RTL_NAMES)) $(DRILL_TOP_MODELS) $(DRILL_TOP_TB)
	$(call drill-build,$@,drill_top_tb,$(addprefix rtl/,$(DRILL_RTL_NAMES)) $(DRILL_TOP_MODELS) $(DRILL_TOP_TB))

$(DRILL_BENCH_DIR)/rtl/top_drilled: $(DRILL_BENCH_DIR)/top/stamp $(DRILL_TOP_MODELS) $(DRILL_TOP_TB)
	$(call drill-build,$@,drill_top_tb,$(addprefix $(DRILL_BENCH_DIR)/top/rtl/,$(DRILL_RTL_NAMES)) $(DRILL_TOP_MODELS) \
	  $(DRILL_TOP_TB))

drill-tests-rtl: $(addprefix $(DRILL_BENCH_DIR)/rtl/,part_released part_drilled top_released top_drilled)
	@failed=0; \
	$(call drill-run,part_rtl_released,$(DRILL_BENCH_DIR)/rtl/part_released,fail,$(DRILL_PART_ARGS)) \
	$(call drill-run,part_rtl_drilled,$(DRILL_BENCH_DIR)/rtl/part_drilled,pass,$(DRILL_PART_ARGS)) \
	$(call drill-run,top_rtl_released,$(DRILL_BENCH_DIR)/rtl/top_released,fail,) \
	$(call drill-run,top_rtl_drilled,$(DRILL_BENCH_DIR)/rtl/top_drilled,pass,) \
	exit $$failed

# Netlists run in the four-state simulator (fourstate_sim, from tools/checks.mk), because the kit's
# flop models clock through the delayed nets of their timing checks, which the two-state build leaves
# undriven. Registers start unknown until the reset reaches them.
DRILL_TOP_NETLIST_SOURCES = $(DRILL_PAD_MODELS) $(1) $(2) $(DRILL_TOP_MODELS) $(DRILL_TOP_TB)

drill-tests-netlist: $(DRILL_PART_TB) $(DRILL_TOP_TB) $(DRILL_TOP_MODELS)
	@$(if $(value fourstate_sim),true,echo "fourstate_sim is not defined: tools/checks.mk is missing"; exit 1)
	@mkdir -p $(DRILL_BENCH_DIR)
	@failed=0; \
	$(if $(DRILL_PART_NETLIST_BASE), \
	  $(call drill-run,part_netlist_base,$(call fourstate_sim,drill_part_tb,$(DRILL_CELLS), \
	    $(DRILL_PART_NETLIST_BASE) $(DRILL_PART_TB),),fail,$(DRILL_PART_ARGS)), \
	  echo "part_netlist_base: not run (no DRILL_PART_NETLIST_BASE)"; failed=1;) \
	$(if $(DRILL_PART_NETLIST_PATCHED), \
	  $(call drill-run,part_netlist_patched,$(call fourstate_sim,drill_part_tb,$(DRILL_CELLS), \
	    $(DRILL_PART_NETLIST_PATCHED) $(DRILL_PART_TB),),pass,$(DRILL_PART_ARGS)), \
	  echo "part_netlist_patched: not run (no DRILL_PART_NETLIST_PATCHED)"; failed=1;) \
	$(if $(and $(DRILL_TOP_NETLIST_BASE),$(DRILL_PART_NETLIST_BASE)), \
	  $(call drill-run,top_netlist_base,$(call fourstate_sim,drill_top_tb,$(DRILL_CELLS), \
	    $(call DRILL_TOP_NETLIST_SOURCES,$(DRILL_TOP_NETLIST_BASE),$(DRILL_PART_NETLIST_BASE)),),fail,), \
	  echo "top_netlist_base: not run (no DRILL_TOP_NETLIST_BASE or DRILL_PART_NETLIST_BASE)"; failed=1;) \
	$(if $(and $(DRILL_TOP_NETLIST_PATCHED),$(DRILL_PART_NETLIST_PATCHED)), \
	  $(call drill-run,top_netlist_patched,$(call fourstate_sim,drill_top_tb,$(DRILL_CELLS), \
	    $(call DRILL_TOP_NETLIST_SOURCES,$(DRILL_TOP_NETLIST_PATCHED),$(DRILL_PART_NETLIST_PATCHED)),),pass,), \
	  echo "top_netlist_patched: not run (no DRILL_TOP_NETLIST_PATCHED or DRILL_PART_NETLIST_PATCHED)"; \
	  failed=1;) \
	exit $$failed
