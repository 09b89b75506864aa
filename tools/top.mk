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
