# sign-off runs; each --only run gets its own folder, since a run empties its folder
SIGNOFF_OUT := $(BUILD)/signoff_runs
LEVELS := ewa_part ewa_top

.PHONY: ci ci-part-function ci-top-function ci-flow ci-checks ci-bench-periods signoff signoff-part signoff-top

# continuous integration: function checks of both levels (coverage since RTL freeze), the
# partition flow through global placement with its equivalence, early and floorplan checks, the
# top's early run, the project's own checks that need no routed layout, and the benches at a
# second sys_clk period
ci: ci-part-function ci-top-function ci-checks ci-bench-periods

ci-part-function:
	signoff run signoff/ewa_part.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ewa_part.function

ci-top-function:
	signoff run signoff/ewa_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ewa_top.function

# The function checks run the benches at the design's 8.5 ns; these run them again at 8.0 ns,
# which a faster grade of the same design would use.
CI_BENCH_PERIOD_NS := 8.0

ci-bench-periods:
	$(MAKE) --no-print-directory bench bench-gates BENCH_PERIOD_NS=$(CI_BENCH_PERIOD_NS)
	$(MAKE) --no-print-directory bench-part bench-part-gates PART_BENCH_PERIOD_NS=$(CI_BENCH_PERIOD_NS)

# one after the other: the top's synthesis takes the partition's views from the same build
ci-flow:
	$(MAKE) --no-print-directory part-ci
	$(MAKE) --no-print-directory top-early-synth

# each check also once on an input that it must refuse
ci-checks: ci-flow
	$(MAKE) --no-print-directory part-fpcheck-fails check-scan check-reset-x check-utilisation checks-fail

# whole sign-off of every level from a clean checkout, then the project's own checks
signoff: signoff-part signoff-top checks

# whole runs write to the command's own folder, build/signoff/NAME, where the checks read them;
# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=

signoff-part: part-final part-views
	signoff run signoff/ewa_part.toml $(SIGNOFF_ARGS)

signoff-top: signoff-part top-gds
	signoff run signoff/ewa_top.toml $(SIGNOFF_ARGS)

# Hand-off views for chip integration, from one build's routed results and its sign-off runs.
# A run is redone only when its report is missing or names an input that has changed since.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_RUNS := $(BUILD)/signoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_THREADS := 4

.PHONY: handoff handoff-views handoff-fails

handoff:
	$(MAKE) --no-print-directory part-views
	$(MAKE) --no-print-directory top-gds
	python3 $(ROOT)/flow/signed_off.py --root $(ROOT) $(HANDOFF_RUNS)/ewa_part/report.json || signoff run signoff/ewa_part.toml $(SIGNOFF_ARGS)
	python3 $(ROOT)/flow/signed_off.py --root $(ROOT) $(HANDOFF_RUNS)/ewa_top/report.json || signoff run signoff/ewa_top.toml $(SIGNOFF_ARGS)
	sha256sum --quiet -c $(CHECKS_PASSED) 2>/dev/null || $(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory handoff-views

# corners by the sign-off command's names
handoff_spef_slow := slow_1p08V_125C
handoff_spef_typ := typ_1p20V_25C
handoff_spef_fast := fast_1p32V_m40C

# Liberty by corner: the kit's cells and memories, and at the top its pads, the bond pad and the
# partition's hand-off model
HANDOFF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
handoff_ewa_part_libs = $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(handoff_cell_$(1)).lib \
	$(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(HANDOFF_KIT)/sg13g2_sram/lib/$(macro)_$(handoff_sram_$(1)).lib)
handoff_ewa_top_libs = $(call handoff_ewa_part_libs,$(1)) $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_$(handoff_io_$(1)).lib \
	$(HANDOFF)/ewa_top/bondpad_70x70.lib $(HANDOFF)/ewa_part/ewa_part_$(1).lib
handoff_cell_slow := slow_1p08V_125C
handoff_cell_typ := typ_1p20V_25C
handoff_cell_fast := fast_1p32V_m40C
handoff_io_slow := slow_1p08V_3p0V_125C
handoff_io_typ := typ_1p2V_3p3V_25C
handoff_io_fast := fast_1p32V_3p6V_m40C
handoff_sram_slow := slow_1p08V_125C
handoff_sram_typ := typ_1p20V_25C
handoff_sram_fast := fast_1p32V_m55C

HANDOFF_PART_FILES := $(PART_VIEWS)/ewa_part.lef $(PART_VIEWS)/ewa_part.gds \
	$(foreach corner,$(HANDOFF_CORNERS),$(PART_VIEWS)/ewa_part_$(corner).lib) \
	$(HANDOFF_RUNS)/ewa_part/report.json $(HANDOFF_RUNS)/ewa_part/layout/final.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUNS)/ewa_part/parasitics/$(handoff_spef_$(corner)).spef)
HANDOFF_TOP_FILES := $(TOP_RESULTS)/ewa_top.gds $(TOP_RESULTS)/6_final.odb \
	$(HANDOFF_RUNS)/ewa_top/report.json $(HANDOFF_RUNS)/ewa_top/layout/final.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUNS)/ewa_top/parasitics/$(handoff_spef_$(corner)).spef)

# a timing model of the top at one corner, in a session of its own: $(1) corner
define handoff-top-model
	@DATABASE=$(TOP_RESULTS)/6_final.odb SPEF=$(HANDOFF)/ewa_top/ewa_top_$(1).spef SDC=$(HANDOFF_WORK)/ewa_top_views.sdc \
	  LIBS="$(call handoff_ewa_top_libs,$(1))" LEF= LIBERTY=$(HANDOFF)/ewa_top/ewa_top_$(1).lib CORNER=$(1) \
	  $(PNR_SCRIPT) -threads $(HANDOFF_THREADS) $(ROOT)/flow/handoff.tcl > $(HANDOFF_WORK)/ewa_top_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/ewa_top_$(1).log; exit 1; }
	@grep -h "STA-3366\|LPN-0006" $(HANDOFF_WORK)/ewa_top_$(1).log | sed 's/^/ewa_top $(1): /' || true
endef

# Constraints of a level and mode without the sign-off helper: $(1) level, $(2) mode, $(3)
# Liberty by corner
define handoff-sdc
	@CORNERS="$(HANDOFF_CORNERS)" $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(call $(3),$(corner))" \
	  SPEF_$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).spef) NETLIST=$(HANDOFF)/$(1)/$(1).v DESIGN=$(1) \
	  SDC=$(ROOT)/flow/$(1)/$(1)_$(2).sdc OUT=$(HANDOFF)/$(1)/$(1)_$(2).sdc \
	  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(ROOT)/flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)_$(2).sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2).sdc.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/$(1)_$(2).sdc.log
endef

# One constraint file read in a plain timer with the hand-off views alone and none of the flow's
# settings: $(1) level, $(2) Liberty by corner, $(3) constraints, $(4) log
handoff_sdc_check = env -i PATH="$(PATH)" HOME="$(HOME)" LIBS="$(call $(2),slow)" NETLIST=$(HANDOFF)/$(1)/$(1).v DESIGN=$(1) \
	SPEF=$(HANDOFF)/$(1)/$(1)_slow.spef SDC=$(3) sta -no_init -no_splash -threads 1 -exit $(ROOT)/flow/handoff_check.tcl > $(4) 2>&1

# the top's abstract read back, each pin on the bond pads of its net: $(1) LEF, $(2) log
handoff_lef_check = TECH_LEF=$(TOP_PLATFORM)/lef/sg13g2_tech.lef LEF=$(1) PADS=$(HANDOFF)/ewa_top/ewa_top_pads.csv DESIGN=ewa_top \
	openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(ROOT)/flow/handoff_lef.tcl > $(2) 2>&1

# the views from the present build, without running the flow or the sign-off again
handoff-views:
	@for file in $(HANDOFF_PART_FILES) $(HANDOFF_TOP_FILES); do \
	  [ -f $$file ] || { echo "handoff: $$file is missing"; exit 1; }; done
	python3 $(ROOT)/flow/signed_off.py --root $(ROOT) --passed $(HANDOFF_RUNS)/ewa_part/report.json
	python3 $(ROOT)/flow/signed_off.py --root $(ROOT) --passed $(HANDOFF_RUNS)/ewa_top/report.json
	@sha256sum --quiet -c $(CHECKS_PASSED) 2>/dev/null \
	  || { echo "handoff: no passing run of the project's checks on these sign-off runs (make checks)"; exit 1; }
	rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF)/ewa_top $(HANDOFF)/ewa_part $(HANDOFF_WORK)

# partition: the views that the top was built and signed off with
	cp $(PART_VIEWS)/ewa_part.lef $(PART_VIEWS)/ewa_part.gds $(foreach corner,$(HANDOFF_CORNERS),$(PART_VIEWS)/ewa_part_$(corner).lib) \
	  $(HANDOFF)/ewa_part/
	cp $(HANDOFF_RUNS)/ewa_part/layout/final.v $(HANDOFF)/ewa_part/ewa_part.v
	python3 checks/spares.py --def $(CHECK_PART_PLACED)/6_final.def $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS)) \
	  --level part --list $(HANDOFF)/ewa_part/ewa_part_spares.csv --source "the hand-off's final DEF" > /dev/null
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_RUNS)/ewa_part/parasitics/$(handoff_spef_$(corner)).spef \
	  $(HANDOFF)/ewa_part/ewa_part_$(corner).spef;)

# top: sealed and filled GDS, netlist, parasitics, bond pad views and pad list
	cp $(TOP_RESULTS)/ewa_top.gds $(HANDOFF)/ewa_top/
	cp $(HANDOFF_RUNS)/ewa_top/layout/final.v $(HANDOFF)/ewa_top/ewa_top.v
	python3 checks/spares.py --def $(CHECK_TOP_PLACED)/6_final.def $(addprefix --lef ,$(CHECK_TOP_LEFS)) \
	  --level top --revision u_regfile.u_revision --list $(HANDOFF)/ewa_top/ewa_top_spares.csv \
	  --source "the hand-off's final DEF" > /dev/null
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_RUNS)/ewa_top/parasitics/$(handoff_spef_$(corner)).spef \
	  $(HANDOFF)/ewa_top/ewa_top_$(corner).spef;)
	cp $(ROOT)/flow/ewa_top/views/bondpad_70x70.lib $(ROOT)/flow/ewa_top/views/bondpad_70x70.v $(HANDOFF)/ewa_top/
	TOP_LAYOUT=$(TOP_RESULTS)/6_final.odb TOP_PAD_COORDINATES=$(HANDOFF)/ewa_top/ewa_top_pads.csv \
	  $(PNR_SCRIPT) -threads $(HANDOFF_THREADS) $(ROOT)/flow/ewa_top/pad_coordinates.tcl > $(HANDOFF_WORK)/pads.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/pads.log; exit 1; }
	tail -1 $(HANDOFF_WORK)/pads.log

# top abstract, read back with its pins checked against the bond pads
	DATABASE=$(TOP_RESULTS)/6_final.odb LIBS= LEF=$(HANDOFF)/ewa_top/ewa_top.lef LIBERTY= \
	  $(PNR_SCRIPT) -threads $(HANDOFF_THREADS) $(ROOT)/flow/handoff.tcl > $(HANDOFF_WORK)/ewa_top_lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/ewa_top_lef.log; exit 1; }
	@$(call handoff_lef_check,$(HANDOFF)/ewa_top/ewa_top.lef,$(HANDOFF_WORK)/ewa_top_lef_check.log) \
	  || { grep -E "^fault|ERROR|Error" $(HANDOFF_WORK)/ewa_top_lef_check.log; exit 1; }
	@! grep -E "WARNING|ERROR" $(HANDOFF_WORK)/ewa_top_lef_check.log
	@grep "^handoff:" $(HANDOFF_WORK)/ewa_top_lef_check.log

# top timing models, one corner a session, from constraints without the board's driving cell
	sed '/^set_driving_cell/d' $(TOP_FUNC_SDC) > $(HANDOFF_WORK)/ewa_top_views.sdc
	$(call handoff-top-model,slow)
	$(call handoff-top-model,typ)
	$(call handoff-top-model,fast)

# constraints of each mode, each read back in a plain timer
	$(call handoff-sdc,ewa_part,func,handoff_ewa_part_libs)
	$(call handoff-sdc,ewa_part,shift,handoff_ewa_part_libs)
	$(call handoff-sdc,ewa_top,func,handoff_ewa_top_libs)
	$(call handoff-sdc,ewa_top,shift,handoff_ewa_top_libs)
	@$(call handoff_sdc_check,ewa_part,handoff_ewa_part_libs,$(HANDOFF)/ewa_part/ewa_part_func.sdc,$(HANDOFF_WORK)/ewa_part_func.check.log) \
	  || { tail -5 $(HANDOFF_WORK)/ewa_part_func.check.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/ewa_part_func.check.log
	@$(call handoff_sdc_check,ewa_part,handoff_ewa_part_libs,$(HANDOFF)/ewa_part/ewa_part_shift.sdc,$(HANDOFF_WORK)/ewa_part_shift.check.log) \
	  || { tail -5 $(HANDOFF_WORK)/ewa_part_shift.check.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/ewa_part_shift.check.log
	@$(call handoff_sdc_check,ewa_top,handoff_ewa_top_libs,$(HANDOFF)/ewa_top/ewa_top_func.sdc,$(HANDOFF_WORK)/ewa_top_func.check.log) \
	  || { tail -5 $(HANDOFF_WORK)/ewa_top_func.check.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/ewa_top_func.check.log
	@$(call handoff_sdc_check,ewa_top,handoff_ewa_top_libs,$(HANDOFF)/ewa_top/ewa_top_shift.sdc,$(HANDOFF_WORK)/ewa_top_shift.check.log) \
	  || { tail -5 $(HANDOFF_WORK)/ewa_top_shift.check.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/ewa_top_shift.check.log
	ls -l $(HANDOFF)/ewa_top $(HANDOFF)/ewa_part

# each hand-off check once on inputs that it must refuse: a sign-off report with a changed input
# and one that failed, constraints that name a port the design lacks, and an abstract whose
# time_sync pin is renamed off its bond pad
define handoff-sdc-fails
	sed -f $(ROOT)/tests/cases/handoff_sdc_bad_port.sed $(HANDOFF)/$(1)/$(1)_$(2).sdc > $(HANDOFF_WORK)/fails/$(1)_$(2).sdc
	! $(call handoff_sdc_check,$(1),handoff_$(1)_libs,$(HANDOFF_WORK)/fails/$(1)_$(2).sdc,$(HANDOFF_WORK)/fails/$(1)_$(2).log)
	grep -h "scan_mod' not found\|does not read cleanly" $(HANDOFF_WORK)/fails/$(1)_$(2).log
endef

handoff-fails:
	! python3 $(ROOT)/flow/signed_off.py --root $(ROOT) $(ROOT)/tests/cases/signed_off_stale.json
	! python3 $(ROOT)/flow/signed_off.py --root $(ROOT) --passed $(ROOT)/tests/cases/signed_off_failed.json
	rm -rf $(HANDOFF_WORK)/fails && mkdir -p $(HANDOFF_WORK)/fails
	$(call handoff-sdc-fails,ewa_part,func)
	$(call handoff-sdc-fails,ewa_part,shift)
	$(call handoff-sdc-fails,ewa_top,func)
	$(call handoff-sdc-fails,ewa_top,shift)
	sed -f $(ROOT)/tests/cases/handoff_lef_bad_pin.sed $(HANDOFF)/ewa_top/ewa_top.lef > $(HANDOFF_WORK)/fails/ewa_top.lef
	! $(call handoff_lef_check,$(HANDOFF_WORK)/fails/ewa_top.lef,$(HANDOFF_WORK)/fails/ewa_top_lef.log)
	grep "^fault:" $(HANDOFF_WORK)/fails/ewa_top_lef.log
