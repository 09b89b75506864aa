# the team's tools: synthesis gatesyn, place and route laypnr, equivalence eqcheck
SYNTH_EXE := $(shell command -v gatesyn)
PNR_EXE := $(shell command -v laypnr)
EQUIV_EXE := $(shell command -v eqcheck)
TOOLS_DIR := $(ROOT)/tools
comma := ,
space := $(subst ,, )

# OpenROAD-flow-scripts stages, run by the place-and-route tool
# one stage at a time: its goals share one database, so a parallel build of the caller must not reach it
ORFS_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE)

# a Tcl script of OpenROAD commands on a saved database
PNR_SCRIPT = $(PNR_EXE) -no_splash -exit

# synthesis: $(1) results folder, $(2) reports folder, $(3) RTL files, $(4) SDC, $(5) macro Liberty files,
# $(6) top module, $(7) macro LEFs
define tool-synthesize
	mkdir -p $(1) $(2)
	rm -rf $(1)/stages
	@SYNTH_RESULTS=$(1) SYNTH_REPORTS=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) SYNTH_MACRO_LIBS="$(5)" \
	  DESIGN_NAME=$(6) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  SC_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  ADDITIONAL_LEFS="$(7)" NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	  $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(2)/synth.log
endef

# equivalence of a netlist with the RTL: $(1) work folder (no link in its path), $(2) netlist,
# $(3) RTL files, $(4) stages folder of the synthesis, $(5) Liberty files, $(6) top module
# The scan outputs are rewired in the layout, so they leave both sides; scan_en is held low.
# Where the reference holds values that the RTL leaves open (findings x, undriven, full_case,
# parallel_case), an x of the reference may be any value.
define tool-equivalence
	rm -rf $(1) && mkdir -p $(1)/reference $(1)/netlist
	cp -r $(4) $(1)/reference/stages
	@$(SYNTH_EXE) ref --top $(6) $(foreach lib,$(5),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/reference/findings.txt -o $(1)/reference/reference.v $(3) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	python3 $(TOOLS_DIR)/drop_ports.py scan_out < $(2) > $(1)/netlist/netlist.v
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['reference/reference.v', 'reference/reference.v.boxes']" \
	  "  - ['netlist/netlist.v', 'reference/reference.v.boxes']" \
	  "verilog_design1_top: '$(6)'" \
	  "verilog_design2_top: '$(6)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(5)))]" \
	  "mode: replace" \
	  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' $(1)/reference/findings.txt && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "clock: ['sys_clk']" \
	  "constants: {scan_en: 0}" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 2" \
	  "hints: ['reference/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 900" \
	  "report_json: report.json" > $(1)/job.yaml
	@cd $(1) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

# one database stage to DEF and, where asked, a netlist: $(1) database, $(2) DEF, $(3) netlist or empty
define tool-write-views
	@DATABASE=$(1) DEF=$(2) NETLIST=$(3) $(PNR_SCRIPT) $(ROOT)/flow/views.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# the flow's own checks on a saved database: $(1) database, $(2) stage, $(3) SDC, $(4) log,
# $(5) keep-out around macros in um, $(6) Liberty files
define tool-check
	@DATABASE=$(1) CHECK_STAGE=$(2) CHECK_SDC=$(3) CHECK_LIBS="$(6)" CHECK_HALO=$(5) \
	  $(PNR_SCRIPT) $(ROOT)/flow/checks.tcl > $(4) 2>&1 || { grep -E "^(check|Error|ERROR)" $(4) | tail -30; exit 1; }
	@grep -E "^check" $(4)
endef

# partition layout: the routers' last overflow or violation count and wire length, $(1) stage log
define tool-route-summary
	@grep -E "GRT-9010|GRT-0018|DRT-0199|Total wire length =" $(1) | tail -2
endef
