CHECKS_BUILD := $(BUILD)/checks
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM_LIB := $(CHECK_KIT)/sg13g2_sram/lib
CHECK_PART_PLACED := $(BUILD)/flow_part/results/ihp-sg13g2/ewa_part/base
CHECK_TOP_PLACED := $(BUILD)/flow_top/results/ihp-sg13g2/ewa_top/base
CHECK_PART_LEF ?= $(BUILD)/flow_part/views/ewa_part.lef
CHECK_CELL_LEFS := $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef
CHECK_SRAM_LEFS := $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(CHECK_KIT)/sg13g2_sram/lef/$(macro).lef)

# routed layouts as the sign-off runs leave them
CHECK_TOP_ROUTED := $(BUILD)/signoff/ewa_top
CHECK_PART_ROUTED := $(BUILD)/signoff/ewa_part
CHECK_PARTITIONS := u_part0 u_part1 u_part2 u_part3

# Liberty by corner: cells, pads and memories
check_libs = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_$(CHECK_LIB_$(1)).lib \
	$(CHECK_PLATFORM)/lib/sg13g2_io_$(CHECK_IO_$(1)).lib \
	$(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(CHECK_SRAM_LIB)/$(macro)_$(CHECK_SRAM_$(1)).lib)
CHECK_LIB_slow := slow_1p08V_125C
CHECK_LIB_fast := fast_1p32V_m40C
CHECK_LIB_typ := typ_1p20V_25C
CHECK_IO_slow := slow_1p08V_3p0V_125C
CHECK_IO_fast := fast_1p32V_3p6V_m40C
CHECK_IO_typ := typ_1p2V_3p3V_25C
CHECK_SRAM_slow := slow_1p08V_125C
CHECK_SRAM_fast := fast_1p32V_m55C
CHECK_SRAM_typ := typ_1p20V_25C

# the sign-off command names its parasitics by the corner's full name
CHECK_CORNER_slow := slow_1p08V_125C
CHECK_CORNER_fast := fast_1p32V_m40C
CHECK_CORNER_typ := typ_1p20V_25C

# both levels, each partition's parasitics read once for every copy
check_levels = top $(CHECK_TOP_ROUTED)/layout/final.v $(CHECK_TOP_ROUTED)/parasitics/$(CHECK_CORNER_$(1)).spef {} \
	part $(CHECK_PART_ROUTED)/layout/final.v $(CHECK_PART_ROUTED)/parasitics/$(CHECK_CORNER_$(1)).spef {$(CHECK_PARTITIONS)}
check_routed = CHECK_LIBS="$(call check_libs,$(1))" CHECK_LEVELS='$(call check_levels,$(1))' CHECK_TOP=ewa_top

.PHONY: checks checks-begin checks-fail check-scan check-scan-top check-scan-fails check-reset-x check-reset-x-part \
	check-reset-x-fails check-utilisation check-utilisation-fails check-channels check-channels-fails \
	check-sys-clock check-sys-clock-placed check-sys-clock-part check-sys-clock-fails check-link-clock check-link-clock-placed \
	check-link-clock-fails check-flat-timing check-flat-timing-fails check-idle-power check-idle-power-fails power-listing \
	check-spares check-spares-fails spare-lists check-abstract check-abstract-fails check-pad-ring check-pad-ring-fails \
	check-antenna check-antenna-fails

# The hand-off reads the record of a passing run, which names the sign-off reports that the checks
# read, so views are written only from runs whose checks all passed.
CHECKS_PASSED := $(CHECKS_BUILD)/passed.sha256

checks: checks-begin check-scan check-scan-top check-reset-x check-utilisation check-channels check-sys-clock \
	check-sys-clock-fails check-link-clock check-link-clock-fails check-flat-timing check-flat-timing-fails check-idle-power \
	check-spares check-abstract check-pad-ring check-antenna
	sha256sum $(CHECK_PART_ROUTED)/report.json $(CHECK_TOP_ROUTED)/report.json > $(CHECKS_PASSED)
	@echo "checks: every project check passed on these sign-off runs"

checks-begin:
	mkdir -p $(CHECKS_BUILD)
	rm -f $(CHECKS_PASSED)

# every check once on an input that it must refuse
checks-fail: check-scan-fails check-reset-x-fails check-utilisation-fails check-channels-fails check-idle-power-fails \
	check-spares-fails check-abstract-fails check-pad-ring-fails check-antenna-fails

# the routed partition keeps the outline and pins of the abstract that the top was laid out against
CHECK_ABSTRACT := $(ROOT)/flow/ewa_part/abstract/ewa_part.lef

check-abstract:
	python3 checks/abstract_match.py --abstract $(CHECK_ABSTRACT) --lef $(CHECK_PART_LEF)

check-abstract-fails:
	mkdir -p $(CHECKS_BUILD)/abstract_fails
	sed -f tests/cases/abstract_pin_moved.sed $(CHECK_ABSTRACT) > $(CHECKS_BUILD)/abstract_fails/moved.lef
	! python3 checks/abstract_match.py --abstract $(CHECK_ABSTRACT) --lef $(CHECKS_BUILD)/abstract_fails/moved.lef \
	  > $(CHECKS_BUILD)/abstract_fails/moved.log
	grep -q '^pin map_phase\[29\] lies at' $(CHECKS_BUILD)/abstract_fails/moved.log

# scan shift through every chain
CHECK_SCAN_ARGS = --liberty $(CHECK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,--macro-liberty $(CHECK_SRAM_LIB)/$(macro)_typ_1p20V_25C.lib) \
	--model checks/sg13g2_slgcp_1.v --hold scan_en=1 --hold scan_mode=1 --hold rst_n=1 --period 40 --threads 4

check-scan:
	python3 checks/scan_shift.py --def $(CHECK_PART_PLACED)/3_3_place_gp.def --netlist $(CHECK_PART_PLACED)/3_3_place_gp.v \
	  --top ewa_part --hold cfg_gate_enable=1 $(CHECK_SCAN_ARGS) --work $(CHECKS_BUILD)/scan

check-scan-top:
	python3 checks/scan_shift.py --def $(CHECK_TOP_PLACED)/3_3_place_gp.def --block ewa_part=$(CHECK_PART_PLACED)/3_3_place_gp.def \
	  --netlist $(CHECK_TOP_PLACED)/3_3_place_gp.v --netlist $(CHECK_PART_PLACED)/3_3_place_gp.v --top ewa_top \
	  --liberty $(CHECK_PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib --liberty flow/ewa_top/views/bondpad_70x70.lib \
	  --model checks/pad_ring_cells.v $(CHECK_SCAN_ARGS) --work $(CHECKS_BUILD)/scan_top

check-scan-fails:
	mkdir -p $(CHECKS_BUILD)/scan_fails
	sed -f tests/cases/scan_shift_cut.sed $(CHECK_PART_PLACED)/3_3_place_gp.v > $(CHECKS_BUILD)/scan_fails/cut.v
	! python3 checks/scan_shift.py --def $(CHECK_PART_PLACED)/3_3_place_gp.def --netlist $(CHECKS_BUILD)/scan_fails/cut.v \
	  --top ewa_part --hold cfg_gate_enable=1 $(CHECK_SCAN_ARGS) --work $(CHECKS_BUILD)/scan_fails

# four-state reset of the RTL
CHECK_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(foreach model,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
	  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(CHECK_KIT)/sg13g2_sram/verilog/$(model).v)
CHECK_RTL := rtl/ewa_pkg.sv $(filter-out rtl/ewa_pkg.sv,$(sort $(wildcard rtl/*.sv rtl/lib/*.sv)))
CHECK_RESET_ARGS = $(addprefix --rtl ,$(CHECK_RTL)) $(addprefix --library ,$(CHECK_MODELS)) --package ewa_pkg \
	--run '$(CHECK_FOURSTATE_RUN)'

check-reset-x:
	python3 checks/reset_x.py --top ewa_top $(CHECK_RESET_ARGS) \
	  --clock sys_clk=8.5 --clock lnk_clk=20 --clock rf_ref=25 --clock out_clk=10 --clock spi_sck=100 --hold spi_cs_n=1 \
	  --output out_data --output out_clk_fwd --output spi_miso --output scan_out --work $(CHECKS_BUILD)/reset_x

check-reset-x-part:
	python3 checks/reset_x.py --top ewa_part $(CHECK_RESET_ARGS) --clock sys_clk=8.5 \
	  --hold cfg_gate_enable=1 --hold cfg_close_age=7\'d61 --hold cfg_idle_hold=8\'d64 \
	  --output 'mrg_*' --output 'sts_*' --output '*_valid' --output '*_strobe' --work $(CHECKS_BUILD)/reset_x_part

check-reset-x-fails:
	! python3 checks/reset_x.py --top reset_x_unreset --rtl tests/cases/reset_x_unreset.sv --clock clock=10 \
	  --output busy --output done --run '$(CHECK_FOURSTATE_RUN)' --work $(CHECKS_BUILD)/reset_x_fails

# partition utilisation and channels between partitions
check-utilisation:
	python3 checks/floorplan_area.py --def $(CHECK_PART_PLACED)/2_floorplan.def $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS)) \
	  --utilisation 0.53 --tolerance 0.01

check-utilisation-fails:
	! python3 checks/floorplan_area.py --def tests/cases/floorplan_dense.def $(addprefix --lef ,$(CHECK_CELL_LEFS)) \
	  --utilisation 0.53 --tolerance 0.01

check-channels:
	python3 checks/floorplan_area.py --def $(CHECK_TOP_PLACED)/2_floorplan.def \
	  $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_PLATFORM)/lef/sg13g2_io.lef $(CHECK_PLATFORM)/lef/bondpad_70x70.lef \
	  $(CHECK_SRAM_LEFS) $(CHECK_PART_LEF)) --partition ewa_part --channel 30

check-channels-fails:
	! python3 checks/floorplan_area.py --def tests/cases/channels_wide.def $(addprefix --lef ,$(CHECK_CELL_LEFS) tests/cases/ewa_part_outline.lef) \
	  --partition ewa_part --channel 30

# spare modules on both final layouts: each whole and tied, and within reach of every logic cell;
# at the top also the metal revision's tie pairs
CHECK_TOP_LEFS = $(CHECK_CELL_LEFS) $(CHECK_PLATFORM)/lef/sg13g2_io.lef $(CHECK_PLATFORM)/lef/bondpad_70x70.lef \
	$(CHECK_SRAM_LEFS) $(CHECK_PART_LEF)

check-spares:
	python3 checks/spares.py --def $(CHECK_PART_PLACED)/6_final.def $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS)) \
	  --level part --reach 100
	python3 checks/spares.py --def $(CHECK_TOP_PLACED)/6_final.def $(addprefix --lef ,$(CHECK_TOP_LEFS)) \
	  --level top --reach 100 --revision u_regfile.u_revision

# The hand-off's lists of spare instances and their places, from the same final layouts. The
# lists are committed, so that chip integration has them with the release's sources.
SPARE_LIST_SOURCE ?= the final DEF of the build
spare-lists:
	python3 checks/spares.py --def $(CHECK_PART_PLACED)/6_final.def $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS)) \
	  --level part --reach 100 --list doc/ewa_part_spares.csv --source "$(SPARE_LIST_SOURCE) (make spare-lists)" > /dev/null
	python3 checks/spares.py --def $(CHECK_TOP_PLACED)/6_final.def $(addprefix --lef ,$(CHECK_TOP_LEFS)) \
	  --level top --reach 100 --revision u_regfile.u_revision --list doc/ewa_top_spares.csv \
	  --source "$(SPARE_LIST_SOURCE) (make spare-lists)" > /dev/null

# pictures of both final layouts with the spare modules marked
.PHONY: spare-pictures
spare-pictures:
	mkdir -p doc/images
	GDS=$(CHECK_PART_PLACED)/6_final.gds LAYERS=$(CHECK_PLATFORM)/sg13g2.lyp WIDTH=560 IMAGE=doc/images/ewa_part_spares.png \
	  SPARES=doc/ewa_part_spares.csv SPARE_MARK_UM=24 QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py
	GDS=$(CHECK_TOP_PLACED)/6_final.gds LAYERS=$(CHECK_PLATFORM)/sg13g2.lyp WIDTH=640 IMAGE=doc/images/ewa_top_spares.png \
	  SPARES=doc/ewa_top_spares.csv SPARE_MARK_UM=40 QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py

# the placed partition with the modules of one region taken out, which leaves its cells out of reach
check-spares-fails:
	mkdir -p $(CHECKS_BUILD)/spares_fails
	sed -f tests/cases/spares_region_removed.sed $(CHECK_PART_PLACED)/3_3_place_gp.def > $(CHECKS_BUILD)/spares_fails/removed.def
	! python3 checks/spares.py --def $(CHECKS_BUILD)/spares_fails/removed.def $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS)) \
	  --level part --reach 100 > $(CHECKS_BUILD)/spares_fails/removed.log
	cat $(CHECKS_BUILD)/spares_fails/removed.log
	grep -q 'from the nearest module, over 100 um$$' $(CHECKS_BUILD)/spares_fails/removed.log

# The kit's rules on the pad ring: its pad cells, corners, fillers and bond pads as the top's GDS
# places them. The sign-off command takes the kit's pads as black boxes, so it reads no rule
# between the shapes of two abutting pads. The kit's clamp cells inside its pads draw their
# Metal1 pins off the grid, as those cells alone show, and the recommended rules (a name ending
# in R) are the kit's advice for its bond pad: both are counted and listed, and fail nothing.
CHECK_TOP_GDS ?= $(BUILD)/flow_top/results/ihp-sg13g2/ewa_top/base/ewa_top.gds
CHECK_KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
CHECK_PAD_RING_CELLS := sg13g2_\w+|bondpad_\w+
CHECK_PAD_RING_MARKERS := --recommended --allow metal1_pin_Offgrid

# the kit's main and maximal decks: $(1) GDS, $(2) top cell, $(3) folder
define check-kit-decks
	klayout -b -r $(CHECK_KIT_DRC)/ihp-sg13g2.drc -rd input=$(1) -rd topcell=$(2) -rd report=$(3)/main.lyrdb \
	  -rd log=$(3)/main.log -rd threads=4 > $(3)/main.out 2>&1 || { tail -5 $(3)/main.out; exit 1; }
	klayout -b -r $(CHECK_KIT_DRC)/rule_decks/sg13g2_maximal.drc -rd input=$(1) -rd topcell=$(2) \
	  -rd report=$(3)/maximal.lyrdb -rd threads=4 > $(3)/maximal.out 2>&1 || { tail -5 $(3)/maximal.out; exit 1; }
endef

check-pad-ring:
	rm -rf $(CHECKS_BUILD)/pad_ring && mkdir -p $(CHECKS_BUILD)/pad_ring
	klayout -b -r checks/pad_ring_cut.py -rd input=$(CHECK_TOP_GDS) -rd top_cell=ewa_top -rd depth_um=330 \
	  -rd 'cells=$(CHECK_PAD_RING_CELLS)' -rd output=$(CHECKS_BUILD)/pad_ring/ring.gds
	$(call check-kit-decks,$(CHECKS_BUILD)/pad_ring/ring.gds,ewa_top_pad_ring,$(CHECKS_BUILD)/pad_ring)
	python3 checks/drc_markers.py $(CHECKS_BUILD)/pad_ring/main.lyrdb $(CHECKS_BUILD)/pad_ring/maximal.lyrdb $(CHECK_PAD_RING_MARKERS)

# an IOVdd pad abutting a Vss pad on its right
check-pad-ring-fails:
	rm -rf $(CHECKS_BUILD)/pad_ring_fails && mkdir -p $(CHECKS_BUILD)/pad_ring_fails
	klayout -b -r tests/cases/pad_row.py -rd pads=tests/cases/pad_row_abutting.txt -rd output=$(CHECKS_BUILD)/pad_ring_fails/row.gds
	$(call check-kit-decks,$(CHECKS_BUILD)/pad_ring_fails/row.gds,pad_row,$(CHECKS_BUILD)/pad_ring_fails)
	! python3 checks/drc_markers.py $(CHECKS_BUILD)/pad_ring_fails/main.lyrdb $(CHECKS_BUILD)/pad_ring_fails/maximal.lyrdb \
	  $(CHECK_PAD_RING_MARKERS) > $(CHECKS_BUILD)/pad_ring_fails/markers.log
	cat $(CHECKS_BUILD)/pad_ring_fails/markers.log
	grep -q '^  Cnt.b: ' $(CHECKS_BUILD)/pad_ring_fails/markers.log

# Antenna ratios on the top's GDS, with the metal and gates inside the partitions and memories,
# which check_antennas reads only through their views. A stricter copy of the kit's deck counts a
# driver or diode only from the layer on which it joins the net: the kit's own deck takes any
# diode on the net as joined from Metal1 on.
CHECK_ANTENNA_DECK := $(CHECKS_BUILD)/antenna_deck/strict.drc

$(CHECK_ANTENNA_DECK): $(CHECK_KIT_DRC)/rule_decks/antenna.drc checks/antenna_strict.sed
	mkdir -p $(dir $@)
	sed -f checks/antenna_strict.sed -e "s|^ *script_dir = .*|script_dir = '$(CHECK_KIT_DRC)/rule_decks'|" $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" -eq 4 || { echo "antenna deck: the kit's deck no longer takes the edit"; exit 1; }
	mv $@.new $@

# $(1) GDS, $(2) top cell, $(3) folder
define check-antenna-deck
	klayout -b -r $(CHECK_ANTENNA_DECK) -rd input=$(1) -rd topcell=$(2) -rd report=$(3)/antenna.lyrdb -rd threads=4 \
	  > $(3)/antenna.out 2>&1 || { tail -5 $(3)/antenna.out; exit 1; }
endef

check-antenna: $(CHECK_ANTENNA_DECK)
	rm -rf $(CHECKS_BUILD)/antenna && mkdir -p $(CHECKS_BUILD)/antenna
	$(call check-antenna-deck,$(CHECK_TOP_GDS),ewa_top,$(CHECKS_BUILD)/antenna)
	python3 checks/drc_markers.py $(CHECKS_BUILD)/antenna/antenna.lyrdb

# an inverter with a Metal4 plate on its input and no diode
check-antenna-fails: $(CHECK_ANTENNA_DECK)
	rm -rf $(CHECKS_BUILD)/antenna_fails && mkdir -p $(CHECKS_BUILD)/antenna_fails
	klayout -b -r tests/cases/antenna_plate.py -rd output=$(CHECKS_BUILD)/antenna_fails/plate.gds
	$(call check-antenna-deck,$(CHECKS_BUILD)/antenna_fails/plate.gds,antenna_plate,$(CHECKS_BUILD)/antenna_fails)
	! python3 checks/drc_markers.py $(CHECKS_BUILD)/antenna_fails/antenna.lyrdb > $(CHECKS_BUILD)/antenna_fails/markers.log
	cat $(CHECKS_BUILD)/antenna_fails/markers.log
	grep -q '^  Ant.b_Metal4: 2 at (0.650, 0.590) in antenna_plate ratio 416.1' $(CHECKS_BUILD)/antenna_fails/markers.log

# sys_clk insertion and skew, flat at the slow corner; each skew takes one clock pin late and
# the other early, with the SDC's derates, less the credit for the path that both share
check-sys-clock:
	$(call check_routed,slow) CHECK_SDC=flow/ewa_top/ewa_top_func.sdc CHECK_CLOCK=sys_clk CHECK_INSERTION_NS=5.5 \
	  CHECK_SKEW_NS=0.8 $(CHECK_STA_RUN) checks/clock_tree.tcl

# the skew refused once, on the routed chip with one slow leaf in the tree
check-sys-clock-fails:
	mkdir -p $(CHECKS_BUILD)/sys_clock_fails
	! $(call check_routed,slow) CHECK_SDC="flow/ewa_top/ewa_top_func.sdc tests/cases/sys_clock_slow_leaf.sdc" CHECK_CLOCK=sys_clk \
	  CHECK_INSERTION_NS=5.5 CHECK_SKEW_NS=0.8 $(CHECK_STA_RUN) checks/clock_tree.tcl > $(CHECKS_BUILD)/sys_clock_fails/leaf.log 2>&1
	grep '^skew .* is over 0.800 ns$$' $(CHECKS_BUILD)/sys_clock_fails/leaf.log

# the same on the placed partition, whose clock is still one unbuffered net
check-sys-clock-placed:
	CHECK_LIBS="$(filter-out %_io_slow_1p08V_3p0V_125C.lib,$(call check_libs,slow))" CHECK_DATABASE=$(CHECK_PART_PLACED)/3_3_place_gp.odb \
	  CHECK_SDC=flow/ewa_part/ewa_part_func.sdc CHECK_CLOCK=sys_clk CHECK_INSERTION_NS=5.5 CHECK_SKEW_NS=0.8 \
	  $(CHECK_STA_RUN) checks/clock_tree.tcl

# the partition's own share of the skew, on its routed layout with the flow's extraction
check-sys-clock-part:
	CHECK_LIBS="$(filter-out %_io_slow_1p08V_3p0V_125C.lib,$(call check_libs,slow))" CHECK_DATABASE=$(CHECK_PART_PLACED)/6_final.odb \
	  CHECK_SPEF=$(CHECK_PART_PLACED)/6_final.spef CHECK_SDC=flow/ewa_part/ewa_part_func.sdc CHECK_CLOCK=sys_clk \
	  CHECK_INSERTION_NS=5.5 CHECK_SKEW_NS=0.3 $(CHECK_STA_RUN) checks/clock_tree.tcl

# lnk_clk insertion, skew and clock-to-data mismatch a lane, slow and fast; lane j of link i is lnk_data[4i+j]
# Skew and mismatch take one end late and the other early, with the SDC's derates.
CHECK_LINKS = $(foreach link,0 1 2 3 4 5 6 7,lnk_clk$(link) {$(foreach lane,0 1 2 3,lnk_data[$(shell echo $$((4 * $(link) + $(lane))))])})
CHECK_LINK_LIMITS := CHECK_INSERTION_NS=3.5 CHECK_SKEW_NS=0.5 CHECK_MISMATCH_NS=0.6

check-link-clock:
	@status=0; \
	$(foreach corner,slow fast,echo "corner $(corner)"; \
	  $(call check_routed,$(corner)) CHECK_SDC=flow/ewa_top/ewa_top_func.sdc CHECK_CORNER=$(corner) CHECK_LINKS='$(CHECK_LINKS)' \
	    $(CHECK_LINK_LIMITS) $(CHECK_STA_RUN) checks/link_clock.tcl || status=1;) \
	exit $$status

# skew and mismatch refused once each, on the routed chip with one slow branch in link 0's tree
# and with link 0's clock pad early on its falling edge
CHECK_LINK_FAILS = $(call check_routed,slow) CHECK_CORNER=slow CHECK_LINKS='$(CHECK_LINKS)' $(CHECK_LINK_LIMITS)

check-link-clock-fails:
	mkdir -p $(CHECKS_BUILD)/link_clock_fails
	! $(CHECK_LINK_FAILS) CHECK_SDC="flow/ewa_top/ewa_top_func.sdc tests/cases/link_clock_slow_branch.sdc" \
	  $(CHECK_STA_RUN) checks/link_clock.tcl > $(CHECKS_BUILD)/link_clock_fails/branch.log 2>&1
	grep '^lnk_clk0 skew .* is over 0.500 ns$$' $(CHECKS_BUILD)/link_clock_fails/branch.log
	! $(CHECK_LINK_FAILS) CHECK_SDC="flow/ewa_top/ewa_top_func.sdc tests/cases/link_clock_early_pad.sdc" \
	  $(CHECK_STA_RUN) checks/link_clock.tcl > $(CHECKS_BUILD)/link_clock_fails/early_pad.log 2>&1
	grep -E '^lnk_clk0 mismatch [1-9][0-9]*\.[0-9]+ ns is over 0.600 ns$$' $(CHECKS_BUILD)/link_clock_fails/early_pad.log

# the same on the placed top, with the partitions as abstracts and ideal wires for the tree
check-link-clock-placed:
	CHECK_LIBS="$(call check_libs,slow) $(dir $(CHECK_PART_LEF))ewa_part_slow.lib" CHECK_DATABASE=$(CHECK_TOP_PLACED)/3_3_place_gp.odb \
	  CHECK_SDC=flow/ewa_top/ewa_top_func.sdc CHECK_CORNER=slow CHECK_LINKS='$(CHECK_LINKS)' $(CHECK_LINK_LIMITS) \
	  $(CHECK_STA_RUN) checks/link_clock.tcl

# setup and hold across both levels, every mode at slow and fast
check-flat-timing:
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,echo "$(mode) at $(corner)"; \
	  $(call check_routed,$(corner)) CHECK_SDC=flow/ewa_top/ewa_top_$(mode).sdc CHECK_NAME=$(mode)_$(corner) CHECK_PORT_SLACK=time_sync \
	    $(CHECK_STA_RUN) checks/flat_timing.tcl || status=1;)) \
	exit $$status

# the port slack refused once, on the routed layout: a port that the chip does not have
check-flat-timing-fails:
	mkdir -p $(CHECKS_BUILD)/flat_timing_fails
	! $(call check_routed,slow) CHECK_SDC=flow/ewa_top/ewa_top_func.sdc CHECK_NAME=func_slow CHECK_PORT_SLACK=no_such_port \
	  $(CHECK_STA_RUN) checks/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing_fails/port.log 2>&1
	grep -x 'no port no_such_port' $(CHECKS_BUILD)/flat_timing_fails/port.log

# standard-cell power between spills against the spill, from the workload run on the routed netlists
# the top's layout with its names kept whole, so that every pin gets its activity from the dump
CHECK_POWER_TOP = $(CHECKS_BUILD)/idle_power/names
CHECK_WORKLOAD_FILES = $(addprefix -v ,$(CHECK_MODELS) flow/ewa_top/views/bondpad_70x70.v) \
	$(CHECK_POWER_TOP)/layout/final.v $(CHECK_PART_ROUTED)/layout/final.v \
	tb/top_bench_pkg.sv $(filter-out tb/top_bench_pkg.sv,$(sort $(wildcard tb/top_*.sv))) tb/ewa_top_tb.sv
# the slow corner's Liberty and its own extraction, the corner of the specification's targets
CHECK_POWER_CORNER ?= slow

check-idle-power:
	@for file in $(CHECK_TOP_ROUTED)/layout/final.v $(CHECK_PART_ROUTED)/layout/final.v; do \
	  test -f $$file || { echo "no routed $$(basename $$(dirname $$(dirname $$file)) | sed 's/ewa_//') layout at $$file"; echo FAIL; exit 1; }; \
	done
	mkdir -p $(CHECKS_BUILD)/idle_power
	python3 checks/flat_names.py --verilog $(CHECK_TOP_ROUTED)/layout/final.v \
	  --spef $(CHECK_TOP_ROUTED)/parasitics/$(CHECK_CORNER_$(CHECK_POWER_CORNER)).spef --out $(CHECK_POWER_TOP)
	printf '%s\n' $(CHECK_WORKLOAD_FILES) > $(CHECKS_BUILD)/idle_power/workload.f
	$(call tool-workload-activity,$(CHECKS_BUILD)/idle_power/workload.f,$(CHECKS_BUILD)/idle_power/workload.vcd,$(CHECKS_BUILD)/idle_power/workload.log)
	CHECK_LIBS="$(call check_libs,$(CHECK_POWER_CORNER))" CHECK_TOP=ewa_top CHECK_SDC=flow/ewa_top/ewa_top_func.sdc CHECK_SCOPE=ewa_top_tb/dut \
	  CHECK_LEVELS='top $(CHECK_POWER_TOP)/layout/final.v $(CHECK_POWER_TOP)/parasitics/$(CHECK_CORNER_$(CHECK_POWER_CORNER)).spef {} \
	  part $(CHECK_PART_ROUTED)/layout/final.v $(CHECK_PART_ROUTED)/parasitics/$(CHECK_CORNER_$(CHECK_POWER_CORNER)).spef {$(CHECK_PARTITIONS)}' \
	  python3 checks/idle_power.py --log $(CHECKS_BUILD)/idle_power/workload.log --vcd $(CHECKS_BUILD)/idle_power/workload.vcd \
	  --power '$(CHECK_STA_RUN) checks/stdcell_power.tcl' --limit 15 --groups --work $(CHECKS_BUILD)/idle_power

check-idle-power-fails:
	! python3 checks/idle_power.py --log tests/cases/idle_power_no_window.log --vcd tests/cases/idle_power_no_window.log \
	  --power 'false' --work $(CHECKS_BUILD)/idle_power_fails
	! python3 checks/idle_power.py --log tests/cases/idle_power_no_cells.log --vcd tests/cases/idle_power_no_cells.vcd \
	  --power 'sh -c "echo unannotated 0; echo POWER stdcell 1e-3 total 2e-3"' --groups --work $(CHECKS_BUILD)/idle_power_fails
	! python3 checks/idle_power.py --log tests/cases/idle_power_no_cells.log --vcd tests/cases/idle_power_no_cells.vcd \
	  --power 'sh -c "echo unannotated 12; echo POWER stdcell 1e-3 total 2e-3"' --work $(CHECKS_BUILD)/idle_power_fails \
	  > $(CHECKS_BUILD)/idle_power_fails/unannotated.log
	grep '^12 pins have no activity from the dump' $(CHECKS_BUILD)/idle_power_fails/unannotated.log
	! python3 checks/flat_names.py --verilog tests/cases/idle_power_no_cells.log --spef tests/cases/idle_power_no_cells.log \
	  --out $(CHECKS_BUILD)/idle_power_fails/names
	! python3 checks/power_listing.py tests/cases/power_listing_old

# the cells that draw most between spills, from the last check-idle-power run
power-listing:
	python3 checks/power_listing.py $(CHECKS_BUILD)/idle_power | tee $(CHECKS_BUILD)/idle_power/listing.txt
