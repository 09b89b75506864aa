# Metal-only ECO: a connection patch (ECO_PATCH) on a level's routed final database, written as
# the final stage of a flow variant of its own, so that the base variant's results stay as they are.
ECO_VARIANT ?= eco
ECO_BASE_VARIANT ?= base
ECO_PATCH ?=
ECO_THREADS ?= 4
ECO_TIE_CELLS := sg13g2_tiehi sg13g2_tielo
ECO_SPARE_PATTERN := spare_*
ECO_LAYERS := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

PART_ECO_DIR := $(PART_BUILD)/$(ECO_VARIANT)
PART_ECO_BASE := $(PART_BUILD)/results/ihp-sg13g2/ewa_part/$(ECO_BASE_VARIANT)
PART_ECO_RESULTS := $(PART_BUILD)/results/ihp-sg13g2/ewa_part/$(ECO_VARIANT)
PART_ECO_VIEWS := $(PART_ECO_DIR)/views

# the partition views that the top's variant is merged and timed with; a drill passes the
# patched partition's folder, $(PART_ECO_VIEWS)
ECO_PART_VIEWS ?= $(TOP_PART_VIEWS)
TOP_ECO_DIR := $(TOP_BUILD)/$(ECO_VARIANT)
TOP_ECO_BASE := $(TOP_BUILD)/results/ihp-sg13g2/ewa_top/$(ECO_BASE_VARIANT)
TOP_ECO_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/ewa_top/$(ECO_VARIANT)
TOP_ECO_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) ROOT=$(ROOT) TOP_BUILD=$(TOP_BUILD) \
	TOP_PART_VIEWS=$(ECO_PART_VIEWS) TOP_PART_ABSTRACT=$(ECO_PART_VIEWS) NUM_CORES=$(ECO_THREADS) $(TOP_TOOL_SETTINGS) FLOW_VARIANT=$(ECO_VARIANT)
PART_ECO_ORFS = $(PART_ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: part-metal-eco top-metal-eco part-metal-eco-fails

# every step's wall time goes into the stage folder's times.log: $(1) folder, $(2) step
define eco-start
	@date +%s.%N > $(1)/step.start
endef

define eco-end
	@awk -v step=$(2) -v start=$$(cat $(1)/step.start) -v end=$$(date +%s.%N) \
	  'BEGIN { printf "eco: step %-22s %7.1f s\n", step, end - start }' | tee -a $(1)/times.log
endef

# a fresh variant: $(1) stage folder, $(2) level, $(3) work folder of the level
define eco-clean
	@[ -f "$(ECO_PATCH)" ] || { echo "eco: ECO_PATCH=$(ECO_PATCH) is no file"; exit 1; }
	@[ "$(ECO_VARIANT)" != "$(ECO_BASE_VARIANT)" ] || { echo "eco: the variant must differ from $(ECO_BASE_VARIANT)"; exit 1; }
	rm -rf $(1) $(foreach folder,results logs reports objects,$(3)/$(folder)/ihp-sg13g2/$(2)/$(ECO_VARIANT))
	mkdir -p $(1) $(3)/results/ihp-sg13g2/$(2)/$(ECO_VARIANT)
	cp $(ECO_PATCH) $(1)/patch.eco
endef

# the edits, the incremental route and the antenna repair: $(1) stage folder, $(2) base results,
# $(3) variant results, $(4) lowest and $(5) highest routing layer
define eco-route
	$(call eco-start,$(1))
	@DATABASE=$(2)/6_final.odb OUTPUT=$(3)/6_1_fill.odb ECO_PATCH=$(1)/patch.eco ECO_DIR=$(1) \
	  MIN_ROUTING_LAYER=$(4) MAX_ROUTING_LAYER=$(5) ECO_TIE_CELLS="$(ECO_TIE_CELLS)" \
	  ECO_SPARE_PATTERN="$(ECO_SPARE_PATTERN)" ECO_ROUTE_ARGS="$(TOOL_ECO_ROUTE_ARGS)" \
	  $(PNR_SCRIPT) -threads $(ECO_THREADS) $(ROOT)/flow/eco.tcl > $(1)/eco.log 2>&1 \
	  || { grep -E "^eco:|ERROR" $(1)/eco.log | tail -40; exit 1; }
	@grep "^eco:" $(1)/eco.log | grep -v "^eco: step"
	@grep "^eco: step" $(1)/eco.log >> $(1)/times.log
	$(call eco-end,$(1),eco_script)
	cp $(2)/6_final.sdc $(3)/6_1_fill.sdc
	cp $(2)/6_final.sdc $(3)/6_final.sdc
endef

# layers whose shapes differ from the base: the masks that the fix orders
# $(1) stage folder, $(2) base GDS, $(3) patched GDS
define eco-masks
	$(call eco-start,$(1))
	@$(PYTHON_EXE) $(ROOT)/flow/mask_diff.py $(2) $(3) --layers $(ECO_LAYERS) --threads $(ECO_THREADS) \
	  --out $(1)/masks.txt > $(1)/masks.log 2>&1 || { tail -20 $(1)/masks.log; exit 1; }
	@cat $(1)/masks.txt
	$(call eco-end,$(1),masks)
endef

# one view of the patched partition in a session of its own: $(1) Liberty files, $(2) name, $(3) output
define eco-part-abstract
	@DATABASE=$(PART_ECO_RESULTS)/6_final.odb SPEF=$(PART_ECO_RESULTS)/6_final.spef SDC=$(PART_ECO_VIEWS)/ewa_part_views.sdc \
	  LIBS="$(1)" LEF= LIBERTY= $(3) $(PNR_SCRIPT) $(ROOT)/flow/ewa_part/abstract.tcl > $(PART_ECO_VIEWS)/$(2).log 2>&1 \
	  || { tail -20 $(PART_ECO_VIEWS)/$(2).log; exit 1; }
endef

# partition: final report, GDS and views of the variant, as the base's
part-metal-eco:
	$(call eco-clean,$(PART_ECO_DIR),ewa_part,$(PART_BUILD))
	$(call eco-route,$(PART_ECO_DIR),$(PART_ECO_BASE),$(PART_ECO_RESULTS),$(call part_setting,MIN_ROUTING_LAYER),$(call part_setting,MAX_ROUTING_LAYER))

	$(call eco-start,$(PART_ECO_DIR))
	@$(PART_ECO_ORFS) do-6_report > $(PART_ECO_DIR)/6_report.log 2>&1 || { tail -30 $(PART_ECO_DIR)/6_report.log; exit 1; }
	$(call eco-end,$(PART_ECO_DIR),final_report)

	$(call eco-start,$(PART_ECO_DIR))
	@$(PART_ECO_ORFS) do-gds > $(PART_ECO_DIR)/6_gds.log 2>&1 || { tail -30 $(PART_ECO_DIR)/6_gds.log; exit 1; }
	$(call eco-end,$(PART_ECO_DIR),gds)

	$(call eco-start,$(PART_ECO_DIR))
	mkdir -p $(PART_ECO_VIEWS)
	sed '/^set_driving_cell/d' $(PART_FUNC_SDC) > $(PART_ECO_VIEWS)/ewa_part_views.sdc
	$(call eco-part-abstract,,lef,LEF=$(PART_ECO_VIEWS)/ewa_part.lef)
	$(call eco-part-abstract,$(PART_SLOW_LIBS),slow,LIBERTY=$(PART_ECO_VIEWS)/ewa_part_slow.lib)
	$(call eco-part-abstract,$(PART_TYP_LIBS),typ,LIBERTY=$(PART_ECO_VIEWS)/ewa_part_typ.lib)
	$(call eco-part-abstract,$(PART_FAST_LIBS),fast,LIBERTY=$(PART_ECO_VIEWS)/ewa_part_fast.lib)
	cp $(PART_ECO_RESULTS)/6_final.gds $(PART_ECO_VIEWS)/ewa_part.gds
	$(call eco-end,$(PART_ECO_DIR),views)

	$(call eco-masks,$(PART_ECO_DIR),$(PART_ECO_BASE)/6_final.gds,$(PART_ECO_RESULTS)/6_final.gds)

# top: final report, extraction with the bond pads, the GDS merged with $(ECO_PART_VIEWS)'s
# partition, then seal ring and fill as the base's
top-metal-eco:
	@for file in ewa_part.lef ewa_part.gds ewa_part_slow.lib ewa_part_typ.lib ewa_part_fast.lib; do \
	  [ -f $(ECO_PART_VIEWS)/$$file ] || { echo "eco: $(ECO_PART_VIEWS) has no $$file"; exit 1; }; done
	$(call eco-clean,$(TOP_ECO_DIR),ewa_top,$(TOP_BUILD))
	$(call eco-route,$(TOP_ECO_DIR),$(TOP_ECO_BASE),$(TOP_ECO_RESULTS),$(call top_setting,MIN_ROUTING_LAYER),$(call top_setting,MAX_ROUTING_LAYER))

	$(call eco-start,$(TOP_ECO_DIR))
	@$(TOP_ECO_ORFS) do-6_report RCX_RULES= > $(TOP_ECO_DIR)/6_report.log 2>&1 || { tail -30 $(TOP_ECO_DIR)/6_report.log; exit 1; }
	$(call eco-end,$(TOP_ECO_DIR),final_report)

	$(call eco-start,$(TOP_ECO_DIR))
	$(call tool-extract-top,$(TOP_ECO_RESULTS)/6_final.odb,$(TOP_ECO_RESULTS)/6_final.spef,$(TOP_PLATFORM)/rcx_patterns.rules,$(TOP_ECO_DIR)/6_extract.log)
	$(call eco-end,$(TOP_ECO_DIR),extraction)

	$(call eco-start,$(TOP_ECO_DIR))
	@$(TOP_ECO_ORFS) do-gds > $(TOP_ECO_DIR)/6_gds.log 2>&1 || { tail -30 $(TOP_ECO_DIR)/6_gds.log; exit 1; }
	$(call eco-end,$(TOP_ECO_DIR),gds)

	$(call eco-start,$(TOP_ECO_DIR))
	@$(TOP_KLAYOUT) -r $(TOP_KIT_SCRIPTS)/sealring.py -rd width=4000 -rd height=4000 \
	  -rd input=$(TOP_ECO_RESULTS)/6_final.gds -rd output=$(TOP_ECO_RESULTS)/6_sealed.gds > $(TOP_ECO_DIR)/6_seal.log 2>&1 \
	  || { tail -20 $(TOP_ECO_DIR)/6_seal.log; exit 1; }
	$(call eco-end,$(TOP_ECO_DIR),seal_ring)

	$(call eco-start,$(TOP_ECO_DIR))
	@klayout -zz -r $(ROOT)/flow/ewa_top/activ_fill.py -rd input=$(TOP_ECO_RESULTS)/6_sealed.gds \
	  -rd output=$(TOP_ECO_RESULTS)/6_activ.gds -rd top_cell=ewa_top > $(TOP_ECO_DIR)/6_activ.log 2>&1 \
	  || { tail -20 $(TOP_ECO_DIR)/6_activ.log; exit 1; }
	@grep "^activ fill:" $(TOP_ECO_DIR)/6_activ.log
	$(call eco-end,$(TOP_ECO_DIR),activ_fill)

	$(call eco-start,$(TOP_ECO_DIR))
	@klayout -zz -r $(ROOT)/flow/ewa_top/metal_fill.py -rd input=$(TOP_ECO_RESULTS)/6_activ.gds \
	  -rd output=$(TOP_ECO_RESULTS)/6_metal.gds -rd top_cell=ewa_top > $(TOP_ECO_DIR)/6_metal.log 2>&1 \
	  || { tail -20 $(TOP_ECO_DIR)/6_metal.log; exit 1; }
	@grep "^metal fill:" $(TOP_ECO_DIR)/6_metal.log
	$(call eco-end,$(TOP_ECO_DIR),metal_fill)

	$(call eco-start,$(TOP_ECO_DIR))
	@$(TOP_KLAYOUT) -r $(TOP_KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal \
	  -rd output_file=$(TOP_ECO_RESULTS)/6_filled.gds $(TOP_ECO_RESULTS)/6_metal.gds > $(TOP_ECO_DIR)/6_fill.log 2>&1 \
	  || { tail -20 $(TOP_ECO_DIR)/6_fill.log; exit 1; }
	mv $(TOP_ECO_RESULTS)/6_filled.gds $(TOP_ECO_RESULTS)/ewa_top.gds
	$(call eco-end,$(TOP_ECO_DIR),filler)

	$(call eco-masks,$(TOP_ECO_DIR),$(TOP_ECO_BASE)/ewa_top.gds,$(TOP_ECO_RESULTS)/ewa_top.gds)

# the stage seen to refuse a cell change and a new net between existing cells
ECO_FAILS_DIR := $(PART_BUILD)/eco_fails

part-metal-eco-fails:
	rm -rf $(ECO_FAILS_DIR) && mkdir -p $(ECO_FAILS_DIR)
	@for patch in eco_resize eco_new_net; do \
	  DATABASE=$(PART_ECO_BASE)/6_final.odb OUTPUT=$(ECO_FAILS_DIR)/$$patch.odb ECO_PATCH=$(ROOT)/tests/cases/$$patch.eco \
	    ECO_DIR=$(ECO_FAILS_DIR) MIN_ROUTING_LAYER=$(call part_setting,MIN_ROUTING_LAYER) \
	    MAX_ROUTING_LAYER=$(call part_setting,MAX_ROUTING_LAYER) ECO_TIE_CELLS="$(ECO_TIE_CELLS)" \
	    ECO_SPARE_PATTERN="$(ECO_SPARE_PATTERN)" ECO_ROUTE_ARGS="$(TOOL_ECO_ROUTE_ARGS)" \
	    $(PNR_SCRIPT) -threads $(ECO_THREADS) $(ROOT)/flow/eco.tcl > $(ECO_FAILS_DIR)/$$patch.log 2>&1 \
	    && { echo "eco: $$patch was not refused"; exit 1; }; \
	  grep "^eco: refused" $(ECO_FAILS_DIR)/$$patch.log || exit 1; \
	  [ ! -f $(ECO_FAILS_DIR)/$$patch.odb ] || exit 1; done

# Drill: an RTL patch synthesised from a copy of the RTL at DRILL_COMMIT, and a connection patch
# for each level on the release's layouts. The top's copy takes the partition's patch too, so that
# both levels describe one design. A level without a patch file keeps the RTL as it is.
DRILL_DIR ?= $(ROOT)/eco/drill
DRILL_COMMIT ?= HEAD
DRILL_PART_RTL_PATCH ?= $(DRILL_DIR)/ewa_part.rtl.patch
DRILL_TOP_RTL_PATCH ?= $(DRILL_DIR)/ewa_top.rtl.patch
DRILL_PART_ECO ?= $(DRILL_DIR)/ewa_part.eco
DRILL_TOP_ECO ?= $(DRILL_DIR)/ewa_top.eco
DRILL_PART_BUILD := $(BUILD)/drill_part
DRILL_TOP_BUILD := $(BUILD)/drill_top

drill_rtl = $(1)/ewa_pkg.sv $(filter-out %/ewa_pkg.sv,$(sort $(wildcard $(1)/*.sv $(1)/lib/*.sv)))

.PHONY: drill-part-rtl drill-top-rtl drill-part drill-top drill-signoff

# the RTL at DRILL_COMMIT with the patches that exist: $(1) build folder, $(2) patches
define drill-rtl
	rm -rf $(1)/rtl && mkdir -p $(1)
	git -C $(ROOT) archive $(DRILL_COMMIT) rtl | tar -x -C $(1)
	@for patch in $(2); do \
	  if [ -f $$patch ]; then patch -d $(1) -p1 --batch --forward < $$patch || exit 1; \
	  else echo "drill: no $$patch, RTL kept"; fi; done
endef

drill-part-rtl:
	$(call drill-rtl,$(DRILL_PART_BUILD),$(DRILL_PART_RTL_PATCH))

# the top's bench reads the raised metal revision, so its copy takes the bench patch
DRILL_TOP_TB_PATCH ?= $(DRILL_DIR)/ewa_top.tb.patch

drill-top-rtl:
	$(call drill-rtl,$(DRILL_TOP_BUILD),$(DRILL_PART_RTL_PATCH) $(DRILL_TOP_RTL_PATCH))
	rm -rf $(DRILL_TOP_BUILD)/tb
	git -C $(ROOT) archive $(DRILL_COMMIT) tb | tar -x -C $(DRILL_TOP_BUILD)
	patch -d $(DRILL_TOP_BUILD) -p1 --batch --forward < $(DRILL_TOP_TB_PATCH)

# partition: synthesis of the patched RTL for the equivalence check, then the connection patch
drill-part: drill-part-rtl
	$(MAKE) --no-print-directory part-synth PART_BUILD=$(DRILL_PART_BUILD) PART_RTL="$(call drill_rtl,$(DRILL_PART_BUILD)/rtl)" \
	  THREADS=$(ECO_THREADS)
	$(MAKE) --no-print-directory part-metal-eco ECO_PATCH=$(DRILL_PART_ECO)

# top: synthesis against the drilled partition's views, then the connection patch and the GDS
# merged with the drilled partition
drill-top: drill-top-rtl
	$(MAKE) --no-print-directory top-synth TOP_BUILD=$(DRILL_TOP_BUILD) TOP_RTL="$(call drill_rtl,$(DRILL_TOP_BUILD)/rtl)" \
	  TOP_PART_VIEWS=$(PART_ECO_VIEWS) TOP_PART_ABSTRACT=$(PART_ECO_VIEWS) TOP_THREADS=$(ECO_THREADS)
	$(MAKE) --no-print-directory top-metal-eco ECO_PATCH=$(DRILL_TOP_ECO) ECO_PART_VIEWS=$(PART_ECO_VIEWS)

# the partition's run first: the top's names it as the block's report
drill-signoff:
	signoff run signoff/ewa_part.toml -D variant=drill $(SIGNOFF_ARGS)
	signoff run signoff/ewa_top.toml -D variant=drill $(SIGNOFF_ARGS)
