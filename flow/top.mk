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

# the partition's abstract: LEF and a Liberty view for each corner, from the partition flow
TOP_PART_VIEWS ?= $(BUILD)/flow_part/results/ihp-sg13g2/ewa_part/base
TOP_PART_FILES := $(TOP_PART_VIEWS)/ewa_part.lef $(TOP_PART_VIEWS)/ewa_part_slow.lib $(TOP_PART_VIEWS)/ewa_part_fast.lib

TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_MACRO_LEFS := $(TOP_PLATFORM)/lef/sg13g2_io.lef $(TOP_PLATFORM)/lef/bondpad_70x70.lef \
	$(TOP_SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(TOP_PART_VIEWS)/ewa_part.lef
TOP_MACRO_SLOW_LIBS := $(TOP_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(TOP_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(TOP_PART_VIEWS)/ewa_part_slow.lib
TOP_SLOW_LIBS := $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_MACRO_SLOW_LIBS)

TOP_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) ROOT=$(ROOT) TOP_BUILD=$(TOP_BUILD) \
	TOP_PART_VIEWS=$(TOP_PART_VIEWS) NUM_CORES=$(TOP_THREADS)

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

# synthesis, the partitions as black boxes
$(TOP_STAMPS)/synth.sha256: FORCE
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
	  $(ROOT)/flow/ewa_top/scan.tcl \
	  $(ROOT)/flow/ewa_part/tracks.tcl $(ROOT)/flow/checks.tcl $(ROOT)/flow/views.tcl $(TOP_PART_FILES) $(TOP_FLOW_FILES))

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sha256
	rm -f $@ $(TOP_RESULTS)/2_*
	$(TOP_ORFS) do-floorplan > $(TOP_BUILD)/2_floorplan.log 2>&1 || { tail -30 $(TOP_BUILD)/2_floorplan.log; exit 1; }
	grep -h "^floorplan:" $(TOP_BUILD)/logs/ihp-sg13g2/ewa_top/base/2_2_floorplan_macro.log
	$(call tool-write-views,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_RESULTS)/2_floorplan.def,)
	$(call tool-check,$(TOP_RESULTS)/2_floorplan.odb,floorplan,$(TOP_FUNC_SDC),$(TOP_BUILD)/2_floorplan.check.log,$(TOP_HALO),$(TOP_SLOW_LIBS))
	touch $@

top-floorplan: $(TOP_STAMPS)/floorplan.done

# global placement
$(TOP_STAMPS)/place.sha256: $(TOP_STAMPS)/floorplan.done FORCE
	$(call top-stamp,place,$(TOP_RESULTS)/2_floorplan.odb $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) \
	  $(ROOT)/flow/ewa_top/scan.tcl $(ROOT)/flow/checks.tcl $(ROOT)/flow/views.tcl $(TOP_FLOW_FILES))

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
top-early: $(TOP_STAMPS)/place.done
	signoff run signoff/ewa_top.toml --early $(TOP_RESULTS)/3_3_place_gp.def --out $(TOP_BUILD)/early

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects $(TOP_STAMPS)
