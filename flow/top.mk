TOP_BUILD := $(BUILD)/flow_top
TOP_CONFIG := $(ROOT)/flow/ewa_top/config.mk
TOP_FUNC_SDC := $(ROOT)/flow/ewa_top/ewa_top_func.sdc
TOP_SHIFT_SDC := $(ROOT)/flow/ewa_top/ewa_top_shift.sdc
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/ewa_top/base
TOP_REPORTS := $(TOP_BUILD)/reports/ihp-sg13g2/ewa_top/base
TOP_RTL ?= $(ROOT)/rtl/ewa_pkg.sv $(filter-out %/ewa_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/rtl/lib/*.sv)))
TOP_THREADS ?= 4
TOP_HALO := 15

# The top is laid out against the partition's abstract of release 1.5 (its LEF and a Liberty model
# for each corner), whose outline and pins the partition keeps; the routed partition's own views
# give its GDS to the merge, and its timing to sign-off and the checks.
TOP_PART_VIEWS ?= $(BUILD)/flow_part/views
TOP_PART_ABSTRACT ?= $(ROOT)/flow/ewa_part/abstract
TOP_PART_FILES := $(TOP_PART_ABSTRACT)/ewa_part.lef \
	$(TOP_PART_ABSTRACT)/ewa_part_slow.lib $(TOP_PART_ABSTRACT)/ewa_part_typ.lib $(TOP_PART_ABSTRACT)/ewa_part_fast.lib
TOP_PART_GDS := $(TOP_PART_VIEWS)/ewa_part.gds

TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_MACRO_LEFS := $(TOP_PLATFORM)/lef/sg13g2_io.lef $(TOP_PLATFORM)/lef/bondpad_70x70.lef \
	$(TOP_SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(TOP_PART_ABSTRACT)/ewa_part.lef
TOP_MACRO_SLOW_LIBS := $(TOP_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(TOP_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(TOP_PART_ABSTRACT)/ewa_part_slow.lib
TOP_SLOW_LIBS := $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_MACRO_SLOW_LIBS)

TOP_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) ROOT=$(ROOT) TOP_BUILD=$(TOP_BUILD) \
	TOP_PART_VIEWS=$(TOP_PART_VIEWS) TOP_PART_ABSTRACT=$(TOP_PART_ABSTRACT) NUM_CORES=$(TOP_THREADS) $(TOP_TOOL_SETTINGS)

TOP_FLOW_FILES := $(TOP_CONFIG) $(ROOT)/flow/top.mk $(ROOT)/tools/top.mk $(ROOT)/tools/tools.mk

# A stage is redone when the content of its inputs changes: each stamp holds the sha256 of
# its inputs and is rewritten only when that differs.
# $(1) stamp, $(2) input files
define top-stamp
	@mkdir -p $(TOP_STAMPS)
	@cat $(2) | sha256sum > $(TOP_STAMPS)/$(1).new
	@printf '%s\n' $(2) | sha256sum >> $(TOP_STAMPS)/$(1).new
	@if cmp -s $(TOP_STAMPS)/$(1).new $(TOP_STAMPS)/$(1).sha256; then rm $(TOP_STAMPS)/$(1).new; \
	  else mv $(TOP_STAMPS)/$(1).new $(TOP_STAMPS)/$(1).sha256; echo "top: $(1) inputs changed"; fi
endef

.PHONY: top-synth top-floorplan top-place top-early top-timing top-congestion top-clean FORCE
FORCE:

# the views of a partition that has not been hardened yet, which the merge, sign-off and its
# early runs read
$(TOP_PART_GDS):
	$(MAKE) --no-print-directory part-views

# synthesis, the partitions as black boxes
$(TOP_STAMPS)/synth.sha256: FORCE | $(TOP_PART_FILES)
	$(call top-stamp,synth,$(TOP_RTL) $(TOP_FUNC_SDC) $(ROOT)/tools/top_synth.tcl $(ROOT)/flow/ewa_top/count_cells.py \
	  $(TOP_PART_FILES) $(TOP_FLOW_FILES))

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sha256
	rm -f $@
	$(call tool-synthesize-top,$(TOP_RESULTS),$(TOP_REPORTS),$(TOP_RTL),$(TOP_FUNC_SDC),$(TOP_MACRO_SLOW_LIBS),$(TOP_MACRO_LEFS))
	cp $(TOP_FUNC_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	printf '%s\n' $(TOP_RTL) > $(TOP_BUILD)/rtl.f
	$(TOP_ORFS) do-1_synth > $(TOP_BUILD)/1_synth.log 2>&1 || { tail -30 $(TOP_BUILD)/1_synth.log; exit 1; }
	python3 $(ROOT)/flow/ewa_top/count_cells.py $(TOP_RESULTS)/1_2_yosys.v ewa_top
	touch $@

top-synth: $(TOP_STAMPS)/synth.done

# pad ring, partitions, bucket banks, edge strips and power grid
$(TOP_STAMPS)/floorplan.sha256: $(TOP_STAMPS)/synth.done FORCE
	$(call top-stamp,floorplan,$(TOP_RESULTS)/1_2_yosys.v $(TOP_FUNC_SDC) $(ROOT)/flow/ewa_top/pads.tsv \
	  $(ROOT)/flow/ewa_top/pad_ring.tcl $(ROOT)/flow/ewa_top/floorplan.tcl $(ROOT)/flow/ewa_top/pdn.tcl \
	  $(ROOT)/flow/ewa_top/scan.tcl $(ROOT)/flow/ewa_top/revision.tcl $(ROOT)/flow/spares.tcl \
	  $(ROOT)/flow/ewa_part/tracks.tcl $(ROOT)/flow/checks.tcl $(ROOT)/flow/views.tcl $(TOP_PART_FILES) $(TOP_FLOW_FILES))

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sha256
	rm -f $@ $(TOP_RESULTS)/2_*
	$(TOP_ORFS) do-floorplan > $(TOP_BUILD)/2_floorplan.log 2>&1 || { tail -30 $(TOP_BUILD)/2_floorplan.log; exit 1; }
	grep -h "^floorplan:" $(TOP_BUILD)/logs/ihp-sg13g2/ewa_top/base/2_2_floorplan_macro.log
	grep -h "^revision:" $(TOP_BUILD)/logs/ihp-sg13g2/ewa_top/base/2_1_floorplan.log
	grep -h "^spares:" $(TOP_BUILD)/logs/ihp-sg13g2/ewa_top/base/2_4_floorplan_pdn.log
	$(call tool-write-views,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_RESULTS)/2_floorplan.def,)
	$(call tool-check,$(TOP_RESULTS)/2_floorplan.odb,floorplan,$(TOP_FUNC_SDC),$(TOP_BUILD)/2_floorplan.check.log,$(TOP_HALO),$(TOP_SLOW_LIBS))
	touch $@

top-floorplan: $(TOP_STAMPS)/floorplan.done

# global placement
$(TOP_STAMPS)/place.sha256: $(TOP_STAMPS)/floorplan.done FORCE
	$(call top-stamp,place,$(TOP_RESULTS)/2_floorplan.odb $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) \
	  $(ROOT)/flow/ewa_top/scan.tcl \
	  $(ROOT)/flow/checks.tcl $(ROOT)/flow/views.tcl $(TOP_FLOW_FILES))

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sha256
	rm -f $@ $(TOP_RESULTS)/3_*
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(TOP_BUILD)/3_place.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/3_place.log; exit 1; }
	$(call tool-write-views,$(TOP_RESULTS)/3_3_place_gp.odb,$(TOP_RESULTS)/3_3_place_gp.def,$(TOP_RESULTS)/3_3_place_gp.v)
	$(call tool-check,$(TOP_RESULTS)/3_3_place_gp.odb,place,$(TOP_FUNC_SDC),$(TOP_BUILD)/3_place.func.check.log,$(TOP_HALO),$(TOP_SLOW_LIBS))
	$(call tool-check,$(TOP_RESULTS)/3_3_place_gp.odb,place,$(TOP_SHIFT_SDC),$(TOP_BUILD)/3_place.shift.check.log,$(TOP_HALO),$(TOP_SLOW_LIBS))
	touch $@

top-place: $(TOP_STAMPS)/place.done

# slow-corner timing at global placement, both modes
top-timing: $(TOP_STAMPS)/place.done
	DATABASE=$(TOP_RESULTS)/3_3_place_gp.odb SDC=$(TOP_FUNC_SDC) LIBS="$(TOP_SLOW_LIBS)" \
	  $(PNR_SCRIPT) $(ROOT)/flow/timing.tcl > $(TOP_BUILD)/3_place.func.timing.txt
	DATABASE=$(TOP_RESULTS)/3_3_place_gp.odb SDC=$(TOP_SHIFT_SDC) LIBS="$(TOP_SLOW_LIBS)" \
	  $(PNR_SCRIPT) $(ROOT)/flow/timing.tcl > $(TOP_BUILD)/3_place.shift.timing.txt
	grep -h -A3 "^worst slack max" $(TOP_BUILD)/3_place.func.timing.txt $(TOP_BUILD)/3_place.shift.timing.txt

# nets across the channels between partitions, after a global route of the placed layout
top-congestion: $(TOP_STAMPS)/place.done
	DATABASE=$(TOP_RESULTS)/3_3_place_gp.odb REPORT_DIR=$(TOP_REPORTS) \
	  $(PNR_SCRIPT) -threads $(TOP_THREADS) $(ROOT)/flow/ewa_top/channels.tcl > $(TOP_BUILD)/3_place.channels.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/3_place.channels.log; exit 1; }
	grep "^channel" $(TOP_BUILD)/3_place.channels.log

# sign-off's early checks on the placed layout
top-early: $(TOP_STAMPS)/place.done $(TOP_PART_GDS)
	signoff run signoff/ewa_top.toml --early $(TOP_RESULTS)/3_3_place_gp.def --out $(TOP_BUILD)/early

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects $(TOP_STAMPS)

# sign-off's early checks on the synthesized netlist, for continuous integration
top-early-synth: $(TOP_STAMPS)/synth.done $(TOP_PART_GDS)
	signoff run signoff/ewa_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(TOP_BUILD)/early_synth

TOP_FAST_LIBS := $(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(TOP_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib $(TOP_PART_ABSTRACT)/ewa_part_fast.lib

# $(1) log name, $(2) stages
define top-orfs
	$(TOP_ORFS) $(2) > $(TOP_BUILD)/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/$(1).log; exit 1; }
endef

# slack at both corners, size and clock trees of a saved stage: $(1) stage, $(2) parasitics
# (placement, global_routing or a SPEF), $(3) 1 once the trees are built
define top-report
	DATABASE=$(TOP_RESULTS)/$(1).odb SDC=$(TOP_RESULTS)/$(1).sdc PARASITICS=$(2) TREE_BUILT=$(3) \
	  SLOW_LIBS="$(TOP_SLOW_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)" \
	  $(PNR_SCRIPT) $(ROOT)/flow/ewa_top/report.tcl > $(TOP_REPORTS)/$(1).timing.txt 2>&1 \
	  || { tail -20 $(TOP_REPORTS)/$(1).timing.txt; exit 1; }
	grep -E "^top:" $(TOP_REPORTS)/$(1).timing.txt
endef

.PHONY: top-repair top-cts top-grt top-route top-eco top-final top-gds top-picture top-pads

# repair of the placed design and its legalisation
$(TOP_STAMPS)/repair.sha256: $(TOP_STAMPS)/place.done FORCE
	$(call top-stamp,repair,$(TOP_RESULTS)/3_3_place_gp.odb $(TOP_FUNC_SDC) $(ROOT)/flow/ewa_top/repair.tcl \
	  $(ROOT)/tools/top_repair.tcl $(ROOT)/flow/ewa_top/revision.tcl \
	  $(ROOT)/flow/ewa_top/report.tcl $(TOP_FLOW_FILES))

$(TOP_STAMPS)/repair.done: $(TOP_STAMPS)/repair.sha256
	rm -f $@ $(TOP_RESULTS)/3_4_* $(TOP_RESULTS)/3_5_* $(TOP_RESULTS)/3_place.*
	$(call top-orfs,3_repair,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call tool-write-views,$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/3_place.def,)
	$(call top-report,3_place,placement,0)
	touch $@

top-repair: $(TOP_STAMPS)/repair.done

# clock trees and the repair behind them
$(TOP_STAMPS)/cts.sha256: $(TOP_STAMPS)/repair.done FORCE
	$(call top-stamp,cts,$(TOP_RESULTS)/3_place.odb $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(ROOT)/flow/ewa_top/clock_tree.tcl \
	  $(ROOT)/flow/ewa_top/shift_hold.tcl $(ROOT)/flow/ewa_top/link_capture.tcl \
	  $(ROOT)/flow/ewa_top/clock_mux_split.tcl $(ROOT)/flow/ewa_top/clock_mux_join.tcl $(ROOT)/flow/ewa_top/report.tcl $(TOP_FLOW_FILES))

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sha256
	rm -f $@ $(TOP_RESULTS)/4_*
	$(call top-orfs,4_cts,do-4_1_cts do-4_cts)
	DATABASE=$(TOP_RESULTS)/4_cts.odb SDC=$(TOP_SHIFT_SDC) SLOW_LIBS="$(TOP_SLOW_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)" \
	  HOLD_SLACK_MARGIN=0.15 DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*" \
	  $(PNR_SCRIPT) -threads $(TOP_THREADS) $(ROOT)/flow/ewa_top/shift_hold.tcl > $(TOP_BUILD)/4_shift_hold.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/4_shift_hold.log; exit 1; }
	$(call tool-write-views,$(TOP_RESULTS)/4_cts.odb,$(TOP_RESULTS)/4_cts.def,)
	$(call top-report,4_cts,placement,1)
	touch $@

top-cts: $(TOP_STAMPS)/cts.done

# global route with antenna repair; judged before detailed routing starts
$(TOP_STAMPS)/grt.sha256: $(TOP_STAMPS)/cts.done FORCE
	$(call top-stamp,grt,$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(ROOT)/flow/ewa_top/global_route.tcl \
	  $(ROOT)/flow/antenna_diodes.tcl \
	  $(ROOT)/flow/ewa_top/link_delay.tcl \
	  $(ROOT)/flow/ewa_top/report.tcl $(TOP_FLOW_FILES))

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.sha256
	rm -f $@ $(TOP_RESULTS)/5_*
	$(call top-orfs,5_1_grt,do-5_1_grt)
	$(call tool-write-views,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_RESULTS)/5_1_grt.def,)
	$(call top-report,5_1_grt,global_routing,1)
	grep -E "GRT-0096|GRT-9011|GRT-0018" -A0 $(TOP_BUILD)/5_1_grt.log | tail -3
	touch $@

top-grt: $(TOP_STAMPS)/grt.done

# detailed route and fill cells
$(TOP_STAMPS)/route.sha256: $(TOP_STAMPS)/grt.done FORCE
	$(call top-stamp,route,$(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_FLOW_FILES))

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sha256
	rm -f $@ $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.*
	$(call top-orfs,5_2_route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.routed.odb
	grep -E "Total wire length|Total number of violations" $(TOP_BUILD)/5_2_route.log | tail -2
	touch $@

top-route: $(TOP_STAMPS)/route.done

# link capture and shift hold ECOs on the routed database, with the routed layout's own parasitics;
# the link capture pass runs twice, the second on the extraction of the first's new cells and routes
TOP_ECO_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*
top_setting = $(shell sed -n 's/^export $(1) *= *//p' $(TOP_CONFIG))
TOP_ECO_SETTINGS = MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call top_setting,MAX_ROUTING_LAYER) \
	FILL_CELLS="$(call top_setting,FILL_CELLS)"

# The kit's extraction rules are nominal only. The slow corner takes their capacitance times
# 1.12 (max RC) and the fast corner times 0.88 (min RC), as the sign-off command does.
# $(1) database, $(2) parasitics without suffix, $(3) log
define top-extract-corners
	$(call tool-extract-top,$(1),$(2).spef,$(TOP_PLATFORM)/rcx_patterns.rules,$(3))
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(2).spef > $(2).slow.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 0.88 PF/' $(2).spef > $(2).fast.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(2).slow.spef && grep -q '^\*C_UNIT 0.88 PF$$' $(2).fast.spef
endef

$(TOP_STAMPS)/eco.sha256: $(TOP_STAMPS)/route.done FORCE
	$(call top-stamp,eco,$(TOP_RESULTS)/5_route.routed.odb $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(ROOT)/flow/ewa_top/eco_link.tcl \
	  $(ROOT)/flow/ewa_top/eco_hold.tcl $(ROOT)/tools/top_extract.tcl $(TOP_FLOW_FILES))

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.sha256
	rm -f $@
	$(call top-extract-corners,$(TOP_RESULTS)/5_route.routed.odb,$(TOP_RESULTS)/5_route.routed,$(TOP_BUILD)/5_4_extract.log)
	cp $(TOP_RESULTS)/5_route.routed.odb $(TOP_RESULTS)/5_route.odb
	DATABASE=$(TOP_RESULTS)/5_route.odb SPEF=$(TOP_RESULTS)/5_route.routed.slow.spef SDC=$(TOP_FUNC_SDC) \
	  SLOW_LIBS="$(TOP_SLOW_LIBS)" $(TOP_ECO_SETTINGS) \
	  $(PNR_SCRIPT) -threads $(TOP_THREADS) $(ROOT)/flow/ewa_top/eco_link.tcl > $(TOP_BUILD)/5_4_eco_link.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/5_4_eco_link.log; exit 1; }
	grep -E "^eco: [0-9]" $(TOP_BUILD)/5_4_eco_link.log
	$(call top-extract-corners,$(TOP_RESULTS)/5_route.odb,$(TOP_RESULTS)/5_route.link1,$(TOP_BUILD)/5_4_extract_link1.log)
	DATABASE=$(TOP_RESULTS)/5_route.odb SPEF=$(TOP_RESULTS)/5_route.link1.slow.spef SDC=$(TOP_FUNC_SDC) \
	  SLOW_LIBS="$(TOP_SLOW_LIBS)" $(TOP_ECO_SETTINGS) \
	  $(PNR_SCRIPT) -threads $(TOP_THREADS) $(ROOT)/flow/ewa_top/eco_link.tcl > $(TOP_BUILD)/5_4_eco_link2.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/5_4_eco_link2.log; exit 1; }
	grep -E "^eco: [0-9]" $(TOP_BUILD)/5_4_eco_link2.log
	$(call top-extract-corners,$(TOP_RESULTS)/5_route.odb,$(TOP_RESULTS)/5_route.link,$(TOP_BUILD)/5_4_extract_link.log)
	DATABASE=$(TOP_RESULTS)/5_route.odb SLOW_SPEF=$(TOP_RESULTS)/5_route.link.slow.spef FAST_SPEF=$(TOP_RESULTS)/5_route.link.fast.spef \
	  SDC=$(TOP_SHIFT_SDC) SLOW_LIBS="$(TOP_SLOW_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)" HOLD_SLACK_MARGIN=0.05 \
	  DONT_USE_CELLS="$(TOP_ECO_DONT_USE)" $(TOP_ECO_SETTINGS) \
	  $(PNR_SCRIPT) -threads $(TOP_THREADS) $(ROOT)/flow/ewa_top/eco_hold.tcl > $(TOP_BUILD)/5_4_eco.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/5_4_eco.log; exit 1; }
	grep -E "^eco:|^worst slack" $(TOP_BUILD)/5_4_eco.log
	$(call tool-write-views,$(TOP_RESULTS)/5_route.odb,$(TOP_RESULTS)/5_route.def,)
	touch $@

top-eco: $(TOP_STAMPS)/eco.done

# Final database, its DEF, netlist and parasitics, and the GDS with pad ring and bond pads. The
# flow's own extraction stops at the bond pads' terminals, so it is left out of the final report
# and run afterwards.
$(TOP_STAMPS)/final.sha256: $(TOP_STAMPS)/eco.done $(TOP_PART_GDS) FORCE
	$(call top-stamp,final,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_PART_FILES) $(TOP_PART_GDS) $(TOP_FLOW_FILES))

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.sha256
	rm -f $@ $(TOP_RESULTS)/6_*
	$(call top-orfs,6_final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report RCX_RULES=)
	$(call tool-extract-top,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,$(TOP_PLATFORM)/rcx_patterns.rules,$(TOP_BUILD)/6_extract.log)
	$(call top-orfs,6_gds,do-gds)
	$(call top-report,6_final,$(TOP_RESULTS)/6_final.spef,1)
	touch $@

top-final: $(TOP_STAMPS)/final.done

# sign-off gds with seal ring and fill
# the kit's fill is used on the top metals only, because its activ fill is too slow on this die
# and its metal fill keeps 1.5 to 2 um from every wire, which leaves metal1 under its global
# minimum. gatpoly needs no fill (17.7% against the 15% minimum).
TOP_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
TOP_KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

$(TOP_STAMPS)/gds.sha256: $(TOP_STAMPS)/final.done FORCE
	$(call top-stamp,gds,$(TOP_RESULTS)/6_final.gds $(ROOT)/flow/ewa_top/activ_fill.py $(ROOT)/flow/ewa_top/metal_fill.py)

$(TOP_RESULTS)/ewa_top.gds: $(TOP_STAMPS)/gds.sha256
	$(TOP_KLAYOUT) -r $(TOP_KIT_SCRIPTS)/sealring.py -rd width=4000 -rd height=4000 \
	  -rd input=$(TOP_RESULTS)/6_final.gds -rd output=$(TOP_RESULTS)/6_sealed.gds > $(TOP_BUILD)/6_seal.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/6_seal.log; exit 1; }
	klayout -zz -r $(ROOT)/flow/ewa_top/activ_fill.py -rd input=$(TOP_RESULTS)/6_sealed.gds \
	  -rd output=$(TOP_RESULTS)/6_activ.gds -rd top_cell=ewa_top > $(TOP_BUILD)/6_activ.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/6_activ.log; exit 1; }
	grep "^activ fill:" $(TOP_BUILD)/6_activ.log
	klayout -zz -r $(ROOT)/flow/ewa_top/metal_fill.py -rd input=$(TOP_RESULTS)/6_activ.gds \
	  -rd output=$(TOP_RESULTS)/6_metal.gds -rd top_cell=ewa_top > $(TOP_BUILD)/6_metal.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/6_metal.log; exit 1; }
	grep "^metal fill:" $(TOP_BUILD)/6_metal.log
	$(TOP_KLAYOUT) -r $(TOP_KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal \
	  -rd output_file=$(TOP_RESULTS)/6_filled.gds $(TOP_RESULTS)/6_metal.gds > $(TOP_BUILD)/6_fill.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/6_fill.log; exit 1; }
	mv $(TOP_RESULTS)/6_filled.gds $@

top-gds: $(TOP_RESULTS)/ewa_top.gds

# pad and bond pad positions for chip integration
top-pads: $(TOP_STAMPS)/final.done
	TOP_LAYOUT=$(TOP_RESULTS)/6_final.odb TOP_PAD_COORDINATES=$(TOP_BUILD)/ewa_top_pads.csv \
	  $(PNR_SCRIPT) $(ROOT)/flow/ewa_top/pad_coordinates.tcl > $(TOP_BUILD)/pads.log 2>&1 \
	  || { tail -5 $(TOP_BUILD)/pads.log; exit 1; }
	tail -1 $(TOP_BUILD)/pads.log

# picture of the top's layout
top-picture: $(TOP_STAMPS)/final.done
	mkdir -p $(ROOT)/doc/images
	GDS=$(TOP_RESULTS)/6_final.gds LAYERS=$(TOP_PLATFORM)/sg13g2.lyp WIDTH=640 IMAGE=$(ROOT)/doc/images/ewa_top.png \
	  klayout -zz -r $(ROOT)/flow/picture.py
