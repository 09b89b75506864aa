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
	  $(ROOT)/flow/scan.tcl $(ROOT)/flow/ewa_part/pdn.tcl $(ROOT)/flow/ewa_part/tracks.tcl $(ROOT)/flow/checks.tcl \
	  $(ROOT)/flow/views.tcl $(PART_FLOW_FILES))

$(PART_STAMPS)/floorplan.done: $(PART_STAMPS)/floorplan.sha256
	rm -f $@
	@python3 $(ROOT)/flow/floorplan.py --netlist $(PART_RESULTS)/1_2_yosys.v \
	  --lef $(PART_PLATFORM)/lef/sg13g2_tech.lef --lef $(PART_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach lef,$(PART_MACRO_LEFS),--lef $(lef)) \
	  --utilisation $(call part_setting,FLOORPLAN_UTILISATION) --aspect $(call part_setting,FLOORPLAN_ASPECT) \
	  --halo $(call part_setting,FLOORPLAN_HALO) --channel $(call part_setting,FLOORPLAN_CHANNEL) \
	  --margin $(call part_setting,FLOORPLAN_MARGIN) --out $(PART_BUILD)/floorplan
	rm -f $(PART_RESULTS)/2_*
	@$(PART_ORFS) do-floorplan > $(PART_BUILD)/2_floorplan.log 2>&1 || { tail -30 $(PART_BUILD)/2_floorplan.log; exit 1; }
	$(call tool-write-views,$(PART_RESULTS)/2_floorplan.odb,$(PART_RESULTS)/2_floorplan.def,)
	$(call tool-check,$(PART_RESULTS)/2_floorplan.odb,floorplan,$(PART_FUNC_SDC),$(PART_BUILD)/2_floorplan.check.log,$(call part_setting,FLOORPLAN_HALO),$(PART_SLOW_LIBS))
	touch $@

part-floorplan: $(PART_STAMPS)/floorplan.done

# global placement, scan chains stitched in its first pass
$(PART_STAMPS)/place.sha256: $(PART_STAMPS)/floorplan.done FORCE
	$(call part-stamp,place,$(PART_RESULTS)/2_floorplan.odb $(PART_FUNC_SDC) $(PART_SHIFT_SDC) \
	  $(ROOT)/flow/scan.tcl $(ROOT)/flow/checks.tcl $(ROOT)/flow/views.tcl $(PART_FLOW_FILES))

$(PART_STAMPS)/place.done: $(PART_STAMPS)/place.sha256
	rm -f $@ $(PART_RESULTS)/3_*
	@$(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(PART_BUILD)/3_place.log 2>&1 \
	  || { tail -30 $(PART_BUILD)/3_place.log; exit 1; }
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
