STUDY_PERIOD_NS ?= 8.0
STUDY_NAME = p$(subst .,p,$(STUDY_PERIOD_NS))
STUDY_BUILD = $(BUILD)/study/$(STUDY_NAME)
STUDY_SDC = $(STUDY_BUILD)/sdc
STUDY_VIEWS = $(STUDY_BUILD)/part_views
STUDY_PATHS = $(STUDY_BUILD)/paths
STUDY_PART_RESULTS = $(STUDY_BUILD)/flow_part/results/ihp-sg13g2/ewa_part/base
STUDY_TOP_RESULTS = $(STUDY_BUILD)/flow_top/results/ihp-sg13g2/ewa_top/base

# the release flow, pointed at the study's folders and constraints
STUDY_PART_SDC = $(STUDY_SDC)/ewa_part_func.sdc
STUDY_TOP_SDC = $(STUDY_SDC)/ewa_top_func.sdc
STUDY_PART_SETTINGS = PART_BUILD=$(STUDY_BUILD)/flow_part PART_FUNC_SDC=$(STUDY_PART_SDC) SDC_FILE=$(STUDY_PART_SDC) \
	THREADS=$(THREADS)
STUDY_TOP_SETTINGS = TOP_BUILD=$(STUDY_BUILD)/flow_top TOP_PART_VIEWS=$(STUDY_VIEWS) TOP_PART_ABSTRACT=$(STUDY_VIEWS) TOP_FUNC_SDC=$(STUDY_TOP_SDC) \
	SDC_FILE=$(STUDY_TOP_SDC) TOP_THREADS=$(THREADS) THREADS=$(THREADS)

.PHONY: study study-8p0 study-7p5 study-sdc study-views study-paths study-signoff-paths

study:
	@[[ "$(STUDY_PERIOD_NS)" =~ ^[0-9]+\.[0-9]+$$ ]] || { echo "study: STUDY_PERIOD_NS=$(STUDY_PERIOD_NS), not of the form 8.0"; exit 1; }
	@date -u +"study: $(STUDY_NAME) begins %H:%M:%S"
	$(MAKE) --no-print-directory study-sdc
	$(MAKE) --no-print-directory part-grt $(STUDY_PART_SETTINGS)
	@date -u +"study: $(STUDY_NAME) partition at global route %H:%M:%S"
	$(MAKE) --no-print-directory study-views
	$(MAKE) --no-print-directory top-grt $(STUDY_TOP_SETTINGS)
	@date -u +"study: $(STUDY_NAME) top at global route %H:%M:%S"
	$(MAKE) --no-print-directory study-paths
	@date -u +"study: $(STUDY_NAME) ends %H:%M:%S"

study-8p0:
	$(MAKE) --no-print-directory study STUDY_PERIOD_NS=8.0

study-7p5:
	$(MAKE) --no-print-directory study STUDY_PERIOD_NS=7.5

# Function constraints with only the sys_clk period changed, as run-time copies: the release's
# own files stay untouched, since their content is in the release build's stamps. The shift
# constraints stay as released.
# $(1) released SDC, $(2) copy, $(3) the variable that holds the sys_clk period
define study-period
	@mkdir -p $(dir $(2))
	@test "$$(grep -c '^set $(3) ' $(1))" = 1 || { echo "study: $(1) does not set $(3) exactly once"; exit 1; }
	sed 's/^set $(3) .*/set $(3) $(STUDY_PERIOD_NS)/' $(1) > $(2)
	@grep -qx 'set $(3) $(STUDY_PERIOD_NS)' $(2)
endef

$(STUDY_PART_SDC): $(ROOT)/flow/ewa_part/ewa_part_func.sdc $(ROOT)/flow/study.mk
	$(call study-period,$<,$@,period)

$(STUDY_TOP_SDC): $(ROOT)/flow/ewa_top/ewa_top_func.sdc $(ROOT)/flow/study.mk
	$(call study-period,$<,$@,sys_period)

study-sdc: $(STUDY_PART_SDC) $(STUDY_TOP_SDC)

# wires estimated from the global routes, and the netlist: $(1) database, $(2) parasitics,
# $(3) netlist, $(4) Liberty files
define study-estimate
	@mkdir -p $(dir $(2))
	@DATABASE=$(1) SPEF=$(2) NETLIST=$(3) LIBS="$(4)" $(PNR_SCRIPT) $(ROOT)/flow/study_estimate.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
	@grep "^estimate:" $(2).log
endef

# The partition's views for the top, each timing model in a session of its own as for the
# release: $(1) Liberty files, $(2) name, $(3) output
define study-abstract
	@DATABASE=$(STUDY_PART_RESULTS)/5_1_grt.odb SPEF=$(STUDY_VIEWS)/ewa_part_grt.spef SDC=$(STUDY_VIEWS)/ewa_part_views.sdc \
	  LIBS="$(1)" LEF= LIBERTY= $(3) $(PNR_SCRIPT) $(ROOT)/flow/ewa_part/abstract.tcl > $(STUDY_VIEWS)/$(2).log 2>&1 \
	  || { tail -20 $(STUDY_VIEWS)/$(2).log; exit 1; }
endef

STUDY_PART_LIBS_slow = $(PART_SLOW_LIBS)
STUDY_PART_LIBS_typ = $(PART_TYP_LIBS)
STUDY_PART_LIBS_fast = $(PART_FAST_LIBS)

$(STUDY_VIEWS)/ewa_part_grt.spef: $(STUDY_PART_RESULTS)/5_1_grt.odb
	$(call study-estimate,$<,$@,$(STUDY_VIEWS)/ewa_part_grt.v,$(PART_SLOW_LIBS))

$(STUDY_VIEWS)/ewa_part_views.sdc: $(STUDY_PART_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(STUDY_VIEWS)/ewa_part.lef: $(STUDY_VIEWS)/ewa_part_grt.spef $(STUDY_VIEWS)/ewa_part_views.sdc
	$(call study-abstract,,lef,LEF=$@)

$(STUDY_VIEWS)/ewa_part_%.lib: $(STUDY_VIEWS)/ewa_part_grt.spef $(STUDY_VIEWS)/ewa_part_views.sdc
	$(call study-abstract,$(STUDY_PART_LIBS_$*),$*,LIBERTY=$@)

# The top reads the partition's GDS only when it merges its own, after detailed routing, which
# the study does not reach, so an empty file stands in for it.
$(STUDY_VIEWS)/ewa_part.gds:
	@mkdir -p $(@D)
	: > $@

study-views: $(addprefix $(STUDY_VIEWS)/,ewa_part.lef ewa_part_slow.lib ewa_part_typ.lib ewa_part_fast.lib ewa_part.gds)

# Failing endpoints by class at each level and flat, each mode and corner, with the global
# routes' estimated wires. STUDY_SOURCE names another build folder whose global-routed
# databases are judged in place of the study's own, such as a release build at its own period;
# study-signoff-paths judges the routed layouts and extraction of that folder's sign-off runs.
STUDY_SOURCE ?=
STUDY_PART_GRT = $(if $(STUDY_SOURCE),$(STUDY_SOURCE)/flow_part/results/ihp-sg13g2/ewa_part/base,$(STUDY_PART_RESULTS))/5_1_grt.odb
STUDY_TOP_GRT = $(if $(STUDY_SOURCE),$(STUDY_SOURCE)/flow_top/results/ihp-sg13g2/ewa_top/base,$(STUDY_TOP_RESULTS))/5_1_grt.odb
STUDY_TOP_VIEWS = $(if $(STUDY_SOURCE),$(STUDY_SOURCE)/flow_part/views,$(STUDY_VIEWS))
STUDY_SIGNED_OFF = $(STUDY_SOURCE)/signoff
STUDY_BONDPAD_LIB = $(ROOT)/flow/ewa_top/views/bondpad_70x70.lib

study_libs_part = $(call check_libs,$(1))
study_libs_top = $(call check_libs,$(1)) $(STUDY_BONDPAD_LIB) $(STUDY_TOP_VIEWS)/ewa_part_$(1).lib
study_libs_flat = $(call check_libs,$(1)) $(STUDY_BONDPAD_LIB)
study_sdc_func = $(if $(filter part,$(1)),$(STUDY_PART_SDC),$(STUDY_TOP_SDC))
study_sdc_shift = $(ROOT)/flow/$(if $(filter part,$(1)),ewa_part/ewa_part,ewa_top/ewa_top)_shift.sdc

# inputs by level at global route: $(1) corner
study_grt_part = CHECK_DATABASE=$(STUDY_PART_GRT) CHECK_SPEF=$(STUDY_PATHS)/part.spef
study_grt_top = CHECK_DATABASE=$(STUDY_TOP_GRT) CHECK_SPEF=$(STUDY_PATHS)/top.spef
study_grt_flat = CHECK_TOP=ewa_top \
	CHECK_LEVELS='top $(STUDY_PATHS)/top.v $(STUDY_PATHS)/top.spef {} part $(STUDY_PATHS)/part.v $(STUDY_PATHS)/part.spef {$(CHECK_PARTITIONS)}'

# inputs by level after sign-off, each corner's own extraction: $(1) corner
study_signed_level = $(STUDY_SIGNED_OFF)/ewa_$(1)/layout/final.v $(STUDY_SIGNED_OFF)/ewa_$(1)/parasitics/$(CHECK_CORNER_$(2)).spef
study_signed_part = CHECK_TOP=ewa_part CHECK_LEVELS='part $(call study_signed_level,part,$(1)) {}'
study_signed_top = CHECK_TOP=ewa_top CHECK_LEVELS='top $(call study_signed_level,top,$(1)) {}'
study_signed_flat = CHECK_TOP=ewa_top \
	CHECK_LEVELS='top $(call study_signed_level,top,$(1)) {} part $(call study_signed_level,part,$(1)) {$(CHECK_PARTITIONS)}'

# setup at the slow corner, hold at the fast one; endpoints listed within the window
STUDY_DELAY_slow := max
STUDY_DELAY_fast := min
STUDY_WINDOW_slow ?= 1.0
STUDY_WINDOW_fast ?= 0.2

# $(1) inputs (grt or signed), $(2) level, $(3) mode, $(4) corner, $(5) output folder
define study-report
	@$(call study_$(1)_$(2),$(4)) CHECK_LIBS="$(call study_libs_$(2),$(4))" CHECK_SDC=$(call study_sdc_$(3),$(2)) \
	  STUDY_NAME=$(STUDY_NAME)_$(2)_$(3)_$(4) STUDY_DELAY=$(STUDY_DELAY_$(4)) STUDY_WINDOW=$(STUDY_WINDOW_$(4)) \
	  $(PNR_SCRIPT) $(ROOT)/flow/study_paths.tcl > $(5)/$(2)_$(3)_$(4).txt 2>&1 \
	  || { tail -20 $(5)/$(2)_$(3)_$(4).txt; exit 1; }
	@grep -h "^study:" $(5)/$(2)_$(3)_$(4).txt

endef

study-paths: study-sdc
	$(call study-estimate,$(STUDY_PART_GRT),$(STUDY_PATHS)/part.spef,$(STUDY_PATHS)/part.v,$(call check_libs,slow))
	$(call study-estimate,$(STUDY_TOP_GRT),$(STUDY_PATHS)/top.spef,$(STUDY_PATHS)/top.v,$(call study_libs_top,slow))
	$(foreach level,part top flat,$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call study-report,grt,$(level),$(mode),$(corner),$(STUDY_PATHS)))))

study-signoff-paths: study-sdc
	@test -n "$(STUDY_SOURCE)" || { echo "study: STUDY_SOURCE names no build folder"; exit 1; }
	@mkdir -p $(STUDY_BUILD)/signoff_paths
	$(foreach level,part top flat,$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call study-report,signed,$(level),$(mode),$(corner),$(STUDY_BUILD)/signoff_paths))))

# Tracking loop measurements: the loop's units in a harness of their own, run in the simulator
# outside the benches. Each run is a log of its own, so make -j runs them side by side.
LOOP_STUDY_DIR = $(BUILD)/study/loop
LOOP_STUDY_TOP = loop_study_tb
LOOP_STUDY_RTL = rtl/ewa_pkg.sv rtl/sync_cell.sv rtl/clock_gate.sv rtl/reset_ctrl.sv rtl/time_counter.sv \
	rtl/phase_detector.sv rtl/loop_filter.sv rtl/nco.sv rtl/map_broadcast.sv rtl/remap.sv
LOOP_STUDY_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# run name and arguments; p8p5 is sys_clk at 8.5 ns. At exactly 40 MHz the rf_ref edges fall on
# a few fixed points of the sys_clk period, so those runs are repeated from several rf_ref phases.
LOOP_STUDY_PERIODS = 8.5 8.0 7.5
LOOP_STUDY_PHASES = 0.9 2.1 3.77 5.27 6.4
loop_study_tag = $(subst .,p,$(1))

LOOP_STUDY_RUNS = \
	$(foreach period,$(LOOP_STUDY_PERIODS),range_p$(call loop_study_tag,$(period)):+test=range+period_ns=$(period)) \
	$(foreach period,$(LOOP_STUDY_PERIODS),\
	  rewrite_p$(call loop_study_tag,$(period)):+test=rewrite+period_ns=$(period)+rf_mhz=43.75+settings_mhz=43.75+write_us=20 \
	  rewrite_p$(call loop_study_tag,$(period))_held:+test=rewrite+period_ns=$(period)+rf_mhz=43.75+settings_mhz=40+write_us=20 \
	  rewrite_p$(call loop_study_tag,$(period))_early:+test=rewrite+period_ns=$(period)+rf_mhz=43.75+settings_mhz=43.75+write_us=2) \
	$(foreach period,8.0 7.5,\
	  startup_p$(call loop_study_tag,$(period)):+test=rewrite+period_ns=$(period)+rf_mhz=40+settings_mhz=40+reset_values+write_us=6.95+spacing_us=3.35+run_us=60) \
	$(foreach period,$(LOOP_STUDY_PERIODS),$(foreach rf,39.988 40.012,\
	  placement_p$(call loop_study_tag,$(period))_$(call loop_study_tag,$(rf)):+test=placement+period_ns=$(period)+rf_mhz=$(rf))) \
	$(foreach period,$(LOOP_STUDY_PERIODS),$(foreach phase,$(LOOP_STUDY_PHASES),\
	  placement_p$(call loop_study_tag,$(period))_40_s$(call loop_study_tag,$(phase)):+test=placement+period_ns=$(period)+rf_mhz=40+rf_start_ns=$(phase)))

loop_study_name = $(word 1,$(subst :, ,$(1)))
loop_study_args = $(subst +, +,$(word 2,$(subst :, ,$(1))))
LOOP_STUDY_LOGS = $(foreach run,$(LOOP_STUDY_RUNS),$(LOOP_STUDY_DIR)/$(call loop_study_name,$(run)).log)

.PHONY: study-loop

$(LOOP_STUDY_DIR)/$(LOOP_STUDY_TOP): $(LOOP_STUDY_RTL) tb/loop_study_tb.sv
	mkdir -p $(LOOP_STUDY_DIR)
	verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style --top-module $(LOOP_STUDY_TOP) \
	  -j $(THREADS) -Mdir $(LOOP_STUDY_DIR)/obj -o ../$(LOOP_STUDY_TOP) \
	  $(addprefix -v ,$(LOOP_STUDY_CELLS)) $(LOOP_STUDY_RTL) tb/loop_study_tb.sv > $(LOOP_STUDY_DIR)/build.log 2>&1 \
	  || { tail -40 $(LOOP_STUDY_DIR)/build.log; exit 1; }

define loop-study-run
$(LOOP_STUDY_DIR)/$(call loop_study_name,$(1)).log: $(LOOP_STUDY_DIR)/$(LOOP_STUDY_TOP)
	@$$< $(call loop_study_args,$(1)) > $$@.part 2>&1 || { tail -5 $$@.part; echo "study-loop: $(call loop_study_name,$(1)) failed ($$@.part)"; exit 1; }
	@grep -q "^study: .* done" $$@.part || { echo "study-loop: $(call loop_study_name,$(1)) did not finish ($$@.part)"; exit 1; }
	@mv $$@.part $$@
endef

$(foreach run,$(LOOP_STUDY_RUNS),$(eval $(call loop-study-run,$(run))))

study-loop: $(LOOP_STUDY_LOGS)
	@grep -h "^RESULT" $(LOOP_STUDY_LOGS)
