# the team's tools at the chip top: synthesis gatesyn, place and route laypnr

# synthesis of the top with the partition as a black box: $(1) results folder, $(2) reports
# folder, $(3) RTL files, $(4) SDC, $(5) Liberty files of pads, memories and the partition,
# $(6) LEF files of the same
define tool-synthesize-top
	mkdir -p $(1) $(2)
	rm -rf $(1)/stages
	SYNTH_RESULTS=$(1) SYNTH_REPORTS=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) SYNTH_MACRO_LIBS="$(5)" \
	  DESIGN_NAME=ewa_top PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  SC_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  ADDITIONAL_LEFS="$(6)" NUM_CORES=$(TOP_THREADS) \
	  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*" \
	  $(SYNTH_EXE) $(TOOLS_DIR)/top_synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040" $(2)/synth.log || true
endef

# extraction of the routed top: $(1) database, $(2) SPEF, $(3) rules file, $(4) log
define tool-extract-top
	DATABASE=$(1) SPEF=$(2) RULES=$(3) TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  $(PNR_SCRIPT) -threads $(TOP_THREADS) $(TOOLS_DIR)/top_extract.tcl > $(4) 2>&1 \
	  || { tail -20 $(4); exit 1; }
endef

# The place-and-route tool's own settings for the top's flow. Its tree builder spends skew on
# timing unless -max_skew bounds it, and the top gets 0.5 ns of the 0.8 ns chip-wide skew, less
# a reserve for routing. It also copies a clock mux that lies far from its loads, and the copies
# would miss the test input that is joined after the tree. Its leaves aim at an 84 ps slew by
# default. An aim of 0.15 ns drew 0.73 mW less in the free sys_clk tree on release 1.0, but on
# the receivers with their CRC gates it took link 0's tree to a skew of 0.555 ns at the slow
# corner (limit 0.5) and left 9 loads on link 5's clock mux (run 12), so the default stands.
# The trees are built of buffers up to the 8x size: the 16x buffers that the builder took
# otherwise drew 0.86 mW of the free trees between spills at the slow corner, most of it in the
# out_clk tree, and idle power read 15.3% of full load against 14.0% without them (runs 30 and
# 31). The slower trees take the sys_clk skew with on-chip variation from 0.61 to 0.73 ns, within
# the 0.8 ns target. CTS_ARGS replaces the cluster settings, so they are repeated here.
TOP_TOOL_SETTINGS = PRE_RESIZE_TCL=$(TOOLS_DIR)/top_repair.tcl \
	CTS_ARGS="-sink_clustering_size 8 -sink_clustering_max_diameter 60 -no_gate_clones -max_skew 0.4 \
	  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}"
