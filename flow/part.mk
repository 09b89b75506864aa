PART_BUILD := $(BUILD)/flow_part
PART_CONFIG := $(ROOT)/flow/ewa_part/config.mk
PART_FUNC_SDC := $(ROOT)/flow/ewa_part/ewa_part_func.sdc
PART_SHIFT_SDC := $(ROOT)/flow/ewa_part/ewa_part_shift.sdc
PART_STAMPS := $(PART_BUILD)/stamps
PART_RESULTS := $(PART_BUILD)/results/ihp-sg13g2/ewa_part/base
PART_REPORTS := $(PART_BUILD)/reports/ihp-sg13g2/ewa_part/base
PART_RTL ?= $(ROOT)/rtl/ewa_pkg.sv $(filter-out %/ewa_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/rtl/lib/*.sv)))

PART_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PART_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/
PART_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
PART_MACRO_LEFS := $(foreach macro,$(PART_MACROS),$(PART_SRAM)lef/$(macro).lef)
PART_MACRO_SLOW_LIBS := $(foreach macro,$(PART_MACROS),$(PART_SRAM)lib/$(macro)_slow_1p08V_125C.lib)
PART_SLOW_LIBS := $(PART_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PART_MACRO_SLOW_LIBS)

# settings of the partition's configuration that the generator and the checks read
part_setting = $(shell sed -n 's/^export $(1) *= *//p' $(PART_CONFIG))
PART_ABSTRACT := $(addprefix $(ROOT)/,$(call part_setting,FLOORPLAN_ABSTRACT))

PART_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(PART_CONFIG) ROOT=$(ROOT) PART_BUILD=$(PART_BUILD) \
	PART_RTL="$(PART_RTL)" NUM_CORES=$(THREADS)

# A stage is redone when the content of its inputs changes: each stamp holds the sha256 of
# its inputs and is rewritten only when that differs.
# $(1) stamp, $(2) input files
define part-stamp
	@mkdir -p $(PART_STAMPS)
	@cat $(2) | sha256sum > $(PART_STAMPS)/$(1).new
	@printf '%s\n' $(2) | sha256sum >> $(PART_STAMPS)/$(1).new
	@if cmp -s $(PART_STAMPS)/$(1).new $(PART_STAMPS)/$(1).sha256; then rm $(PART_STAMPS)/$(1).new; \
	  else mv $(PART_STAMPS)/$(1).new $(PART_STAMPS)/$(1).sha256; echo "part: $(1) inputs changed"; fi
endef

PART_FLOW_FILES := $(PART_CONFIG) $(ROOT)/flow/part.mk $(ROOT)/tools/tools.mk

.PHONY: part-synth part-floorplan part-place part-equiv part-early part-fpcheck part-fpcheck-fails part-ci part-timing part-clean
.PHONY: FORCE
FORCE:

# synthesis
$(PART_STAMPS)/synth.sha256: FORCE
	$(call part-stamp,synth,$(PART_RTL) $(PART_FUNC_SDC) $(ROOT)/tools/synth.tcl $(PART_FLOW_FILES))

$(PART_STAMPS)/synth.done: $(PART_STAMPS)/synth.sha256
	rm -f $@
	$(call tool-synthesize,$(PART_RESULTS),$(PART_REPORTS),$(PART_RTL),$(PART_FUNC_SDC),$(PART_MACRO_SLOW_LIBS),ewa_part,$(PART_MACRO_LEFS))
	cp $(PART_FUNC_SDC) $(PART_RESULTS)/1_2_yosys.sdc
	@$(PART_ORFS) do-1_synth > $(PART_BUILD)/1_synth.log 2>&1 || { tail -30 $(PART_BUILD)/1_synth.log; exit 1; }
	$(call tool-write-views,$(PART_RESULTS)/1_synth.odb,$(PART_RESULTS)/1_synth.def,)
	@python3 -c "import re,sys; t=open(sys.argv[1]).read(); print('part: synthesis', len(re.findall(r'^\s*sg13g2_\w+\s', t, re.M)), 'cells,', len(re.findall(r'^\s*RM_IHPSG13_\w+\s', t, re.M)), 'memories')" $(PART_RESULTS)/1_2_yosys.v
	touch $@

part-synth: $(PART_STAMPS)/synth.done

# floorplan, scan flops, power grid
$(PART_STAMPS)/floorplan.sha256: $(PART_STAMPS)/synth.done FORCE
	$(call part-stamp,floorplan,$(PART_RESULTS)/1_2_yosys.v $(PART_FUNC_SDC) $(ROOT)/flow/floorplan.py \
	  $(ROOT)/flow/scan.tcl $(ROOT)/flow/ewa_part/pdn.tcl $(ROOT)/flow/ewa_part/tracks.tcl $(ROOT)/flow/spares.tcl \
	  $(ROOT)/flow/checks.tcl $(ROOT)/flow/views.tcl $(PART_ABSTRACT) $(PART_FLOW_FILES))

$(PART_STAMPS)/floorplan.done: $(PART_STAMPS)/floorplan.sha256
	rm -f $@
	@python3 $(ROOT)/flow/floorplan.py --netlist $(PART_RESULTS)/1_2_yosys.v \
	  --lef $(PART_PLATFORM)/lef/sg13g2_tech.lef --lef $(PART_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach lef,$(PART_MACRO_LEFS),--lef $(lef)) \
	  --utilisation $(call part_setting,FLOORPLAN_UTILISATION) --aspect $(call part_setting,FLOORPLAN_ASPECT) \
	  --halo $(call part_setting,FLOORPLAN_HALO) --channel $(call part_setting,FLOORPLAN_CHANNEL) \
	  --margin $(call part_setting,FLOORPLAN_MARGIN) \
	  $(if $(PART_ABSTRACT),--abstract $(PART_ABSTRACT)) --spare-pitch $(call part_setting,SPARE_PITCH) \
	  --spare-reach $(call part_setting,SPARE_REACH) --out $(PART_BUILD)/floorplan
	rm -f $(PART_RESULTS)/2_*
	@$(PART_ORFS) do-floorplan > $(PART_BUILD)/2_floorplan.log 2>&1 || { tail -30 $(PART_BUILD)/2_floorplan.log; exit 1; }
	$(call tool-write-views,$(PART_RESULTS)/2_floorplan.odb,$(PART_RESULTS)/2_floorplan.def,)
	$(call tool-check,$(PART_RESULTS)/2_floorplan.odb,floorplan,$(PART_FUNC_SDC),$(PART_BUILD)/2_floorplan.check.log,$(call part_setting,FLOORPLAN_HALO),$(PART_SLOW_LIBS))
	touch $@

part-floorplan: $(PART_STAMPS)/floorplan.done

# global placement, scan chains stitched in its first pass
$(PART_STAMPS)/place.sha256: $(PART_STAMPS)/floorplan.done FORCE
	$(call part-stamp,place,$(PART_RESULTS)/2_floorplan.odb $(PART_FUNC_SDC) $(PART_SHIFT_SDC) \
	  $(ROOT)/flow/ewa_part/clock_gates.tcl $(ROOT)/flow/scan.tcl $(ROOT)/flow/checks.tcl $(ROOT)/flow/views.tcl $(PART_FLOW_FILES))

$(PART_STAMPS)/place.done: $(PART_STAMPS)/place.sha256
	rm -f $@ $(PART_RESULTS)/3_*
	@$(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(PART_BUILD)/3_place.log 2>&1 \
	  || { tail -30 $(PART_BUILD)/3_place.log; exit 1; }
	@DATABASE=$(PART_RESULTS)/3_3_place_gp.odb GATE_CELL=sg13g2_slgcp_1 CLOCK_PORT=sys_clk HALO=$(call part_setting,FLOORPLAN_HALO) \
	  $(PNR_SCRIPT) $(ROOT)/flow/ewa_part/clock_gates.tcl > $(PART_BUILD)/3_clock_gates.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/3_clock_gates.log; exit 1; }
	@grep "^clock gates:" $(PART_BUILD)/3_clock_gates.log
	$(call tool-write-views,$(PART_RESULTS)/3_3_place_gp.odb,$(PART_RESULTS)/3_3_place_gp.def,$(PART_RESULTS)/3_3_place_gp.v)
	$(call tool-check,$(PART_RESULTS)/3_3_place_gp.odb,place,$(PART_FUNC_SDC),$(PART_BUILD)/3_place.func.check.log,$(call part_setting,FLOORPLAN_HALO),$(PART_SLOW_LIBS))
	$(call tool-check,$(PART_RESULTS)/3_3_place_gp.odb,place,$(PART_SHIFT_SDC),$(PART_BUILD)/3_place.shift.check.log,$(call part_setting,FLOORPLAN_HALO),$(PART_SLOW_LIBS))
	touch $@

part-place: $(PART_STAMPS)/place.done

# equivalence of the placed netlist with the RTL
part-equiv: $(PART_STAMPS)/place.done
	$(call tool-equivalence,$(realpath $(PART_BUILD))/equiv,$(PART_RESULTS)/3_3_place_gp.v,$(PART_RTL),$(PART_RESULTS)/stages,$(PART_SLOW_LIBS),ewa_part)

# sign-off's early checks on the placed layout
part-early: $(PART_STAMPS)/place.done
	signoff run signoff/ewa_part.toml --early $(PART_RESULTS)/3_3_place_gp.def --out $(PART_BUILD)/early

# the placed layout against the floorplan and scan targets
part-fpcheck: $(PART_STAMPS)/place.done
	@python3 $(ROOT)/flow/fpcheck.py --def $(PART_RESULTS)/3_3_place_gp.def --floorplan $(PART_BUILD)/floorplan/floorplan.json \
	  --config $(PART_CONFIG) $(foreach lef,$(PART_PLATFORM)/lef/sg13g2_tech.lef $(PART_PLATFORM)/lef/sg13g2_stdcell.lef $(PART_MACRO_LEFS),--lef $(lef))

# fpcheck seen to fail: the placed layout with its memories turned and a scan link cut
part-fpcheck-fails: $(PART_STAMPS)/place.done
	sed -f $(ROOT)/tests/cases/fpcheck_bad_layout.sed $(PART_RESULTS)/3_3_place_gp.def > $(PART_BUILD)/fpcheck_bad.def
	@! python3 $(ROOT)/flow/fpcheck.py --def $(PART_BUILD)/fpcheck_bad.def --floorplan $(PART_BUILD)/floorplan/floorplan.json \
	  --config $(PART_CONFIG) $(foreach lef,$(PART_PLATFORM)/lef/sg13g2_tech.lef $(PART_PLATFORM)/lef/sg13g2_stdcell.lef $(PART_MACRO_LEFS),--lef $(lef))

# slow-corner timing at global placement
part-timing: $(PART_STAMPS)/place.done
	DATABASE=$(PART_RESULTS)/3_3_place_gp.odb SDC=$(PART_FUNC_SDC) LIBS="$(PART_SLOW_LIBS)" $(PNR_SCRIPT) $(ROOT)/flow/timing.tcl | tee $(PART_BUILD)/3_place.timing.txt

part-ci: part-place part-equiv part-early part-fpcheck

part-clean:
	rm -rf $(PART_BUILD)

PART_FAST_LIBS := $(PART_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(PART_MACROS),$(PART_SRAM)lib/$(macro)_fast_1p32V_m55C.lib)
PART_TYP_LIBS := $(PART_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(PART_MACROS),$(PART_SRAM)lib/$(macro)_typ_1p20V_25C.lib)
PART_LEFS := $(PART_PLATFORM)/lef/sg13g2_tech.lef $(PART_PLATFORM)/lef/sg13g2_stdcell.lef $(PART_MACRO_LEFS)
PART_VIEWS := $(PART_BUILD)/views

# one view of the final database in a session of its own: $(1) Liberty files, $(2) name, $(3) output
define part-abstract
	@DATABASE=$(PART_RESULTS)/6_final.odb SPEF=$(PART_RESULTS)/6_final.spef SDC=$(PART_VIEWS)/ewa_part_views.sdc \
	  LIBS="$(1)" LEF= LIBERTY= $(3) $(PNR_SCRIPT) $(ROOT)/flow/ewa_part/abstract.tcl > $(PART_VIEWS)/$(2).log 2>&1 \
	  || { tail -20 $(PART_VIEWS)/$(2).log; exit 1; }
endef

# $(1) log name, $(2) stages
define part-orfs
	@$(PART_ORFS) $(2) > $(PART_BUILD)/$(1).log 2>&1 || { tail -30 $(PART_BUILD)/$(1).log; exit 1; }
endef

# slack at both corners and the size of a saved stage: $(1) stage, $(2) parasitics (placement, global_routing or a SPEF)
define part-report
	@DATABASE=$(PART_RESULTS)/$(1).odb SDC=$(PART_RESULTS)/$(1).sdc PARASITICS=$(2) \
	  SLOW_LIBS="$(PART_SLOW_LIBS)" FAST_LIBS="$(PART_FAST_LIBS)" \
	  $(PNR_SCRIPT) $(ROOT)/flow/ewa_part/report.tcl > $(PART_REPORTS)/$(1).timing.txt 2>&1 \
	  || { tail -20 $(PART_REPORTS)/$(1).timing.txt; exit 1; }
	@grep -E "^part:" $(PART_REPORTS)/$(1).timing.txt
endef

.PHONY: part-cts part-grt part-route part-final part-views part-abstract-freeze part-picture part-signoff

# sizing, detailed placement, clock tree and the repair behind it
$(PART_STAMPS)/cts.sha256: $(PART_STAMPS)/place.done FORCE
	$(call part-stamp,cts,$(PART_RESULTS)/3_3_place_gp.odb $(PART_FUNC_SDC) $(ROOT)/flow/ewa_part/clock_tree.tcl \
	  $(ROOT)/flow/ewa_part/report.tcl $(ROOT)/flow/views.tcl $(PART_FLOW_FILES))

$(PART_STAMPS)/cts.done: $(PART_STAMPS)/cts.sha256
	rm -f $@ $(PART_RESULTS)/3_4_* $(PART_RESULTS)/3_5_* $(PART_RESULTS)/3_place.* $(PART_RESULTS)/4_*
	$(call part-orfs,3_detail_place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call tool-write-views,$(PART_RESULTS)/3_place.odb,$(PART_RESULTS)/3_place.def,)
	$(call part-orfs,4_cts,do-4_1_cts do-4_cts)
	$(call tool-write-views,$(PART_RESULTS)/4_cts.odb,$(PART_RESULTS)/4_cts.def,)
	$(call part-report,4_cts,placement)
	touch $@

part-cts: $(PART_STAMPS)/cts.done

# global route with its repair and antenna diodes; judged before detailed routing starts
$(PART_STAMPS)/grt.sha256: $(PART_STAMPS)/cts.done FORCE
	$(call part-stamp,grt,$(PART_RESULTS)/4_cts.odb $(PART_RESULTS)/4_cts.sdc $(ROOT)/flow/ewa_part/global_route.tcl $(ROOT)/flow/antenna_diodes.tcl \
	  $(ROOT)/flow/ewa_part/report.tcl $(PART_FLOW_FILES))

$(PART_STAMPS)/grt.done: $(PART_STAMPS)/grt.sha256
	rm -f $@ $(PART_RESULTS)/5_*
	$(call part-orfs,5_1_grt,do-5_1_grt)
	$(call tool-write-views,$(PART_RESULTS)/5_1_grt.odb,$(PART_RESULTS)/5_1_grt.def,)
	$(call part-report,5_1_grt,global_routing)
	$(call tool-route-summary,$(PART_BUILD)/5_1_grt.log)
	touch $@

part-grt: $(PART_STAMPS)/grt.done

# detailed route, antenna repair and fill cells
$(PART_STAMPS)/route.sha256: $(PART_STAMPS)/grt.done FORCE
	$(call part-stamp,route,$(PART_RESULTS)/5_1_grt.odb $(PART_RESULTS)/5_1_grt.sdc $(PART_FLOW_FILES))

$(PART_STAMPS)/route.done: $(PART_STAMPS)/route.sha256
	rm -f $@ $(PART_RESULTS)/5_2_* $(PART_RESULTS)/5_3_* $(PART_RESULTS)/5_route.*
	$(call part-orfs,5_2_route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call tool-write-views,$(PART_RESULTS)/5_route.odb,$(PART_RESULTS)/5_route.def,)
	$(call tool-route-summary,$(PART_BUILD)/5_2_route.log)
	touch $@

part-route: $(PART_STAMPS)/route.done

# final database, its DEF, netlist and parasitics, and the GDS
$(PART_STAMPS)/final.sha256: $(PART_STAMPS)/route.done FORCE
	$(call part-stamp,final,$(PART_RESULTS)/5_route.odb $(PART_RESULTS)/5_route.sdc $(PART_FLOW_FILES))

$(PART_STAMPS)/final.done: $(PART_STAMPS)/final.sha256
	rm -f $@ $(PART_RESULTS)/6_*
	$(call part-orfs,6_final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call part-orfs,6_gds,do-gds)
	$(call part-report,6_final,$(PART_RESULTS)/6_final.spef)
	touch $@

part-final: $(PART_STAMPS)/final.done

# Views for the top: the abstract, the GDS and one Liberty model a corner. Each model is written
# in a session of its own, since with several corners loaded every model takes the slow
# corner's clock to output. The constraints leave out the driving cell, whose delay the model
# would otherwise add to every arc.
$(PART_STAMPS)/views.sha256: $(PART_STAMPS)/final.done FORCE
	$(call part-stamp,views,$(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.spef $(PART_RESULTS)/6_final.gds \
	  $(PART_FUNC_SDC) $(ROOT)/flow/ewa_part/abstract.tcl $(PART_FLOW_FILES))

$(PART_STAMPS)/views.done: $(PART_STAMPS)/views.sha256
	rm -rf $@ $(PART_VIEWS) && mkdir -p $(PART_VIEWS)
	sed '/^set_driving_cell/d' $(PART_FUNC_SDC) > $(PART_VIEWS)/ewa_part_views.sdc
	$(call part-abstract,,lef,LEF=$(PART_VIEWS)/ewa_part.lef)
	$(call part-abstract,$(PART_SLOW_LIBS),slow,LIBERTY=$(PART_VIEWS)/ewa_part_slow.lib)
	$(call part-abstract,$(PART_TYP_LIBS),typ,LIBERTY=$(PART_VIEWS)/ewa_part_typ.lib)
	$(call part-abstract,$(PART_FAST_LIBS),fast,LIBERTY=$(PART_VIEWS)/ewa_part_fast.lib)
	cp $(PART_RESULTS)/6_final.gds $(PART_VIEWS)/ewa_part.gds
	touch $@

part-views: $(PART_STAMPS)/views.done

# The abstract that the top is laid out against, written from a routed partition: its LEF and
# Liberty models without their first line, the writer's stamp. Release 1.5's partition (run 24)
# wrote the one in the tree; a partition that changes its outline or pins needs a new one, and
# with it a new layout of the top.
part-abstract-freeze: $(PART_STAMPS)/views.done
	mkdir -p $(ROOT)/flow/ewa_part/abstract
	$(foreach view,ewa_part.lef ewa_part_slow.lib ewa_part_typ.lib ewa_part_fast.lib,\
	  sed 1d $(PART_VIEWS)/$(view) > $(ROOT)/flow/ewa_part/abstract/$(view);)

# picture of the routed partition
part-picture: $(PART_STAMPS)/final.done
	mkdir -p $(ROOT)/doc/images
	GDS=$(PART_RESULTS)/6_final.gds LAYERS=$(PART_PLATFORM)/sg13g2.lyp WIDTH=560 IMAGE=$(ROOT)/doc/images/ewa_part.png \
	  klayout -zz -r $(ROOT)/flow/picture.py

part-signoff: $(PART_STAMPS)/final.done
	signoff run signoff/ewa_part.toml --out $(BUILD)/signoff_part_full
