ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW = $(ROOT)/flow/ewa_top
TOP_BUILD ?= $(ROOT)/build/flow_top
TOP_PART_VIEWS ?= $(ROOT)/build/flow_part/views
TOP_PART_ABSTRACT ?= $(ROOT)/flow/ewa_part/abstract
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# design
export DESIGN_NAME = ewa_top
export DESIGN_NICKNAME = ewa_top
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(TOP_BUILD)
export VERILOG_FILES = $(TOP_BUILD)/rtl.f
export SDC_FILE = $(TOP_FLOW)/ewa_top_func.sdc
export NUM_CORES ?= 4

# partitions, laid out against their abstract, and bucket banks; the pad cells' views come with
# FOOTPRINT_TCL
export ADDITIONAL_LEFS = $(TOP_PART_ABSTRACT)/ewa_part.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(TOP_PART_ABSTRACT)/ewa_part_slow.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(TOP_PART_ABSTRACT)/ewa_part_fast.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(TOP_PART_ABSTRACT)/ewa_part_typ.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(TOP_PART_VIEWS)/ewa_part.gds \
                        $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
export CORNERS = slow fast

# synthesis
export SYNTH_HIERARCHICAL = 0
export TIE_SEPARATION = 0

# floorplan: die and core from the pad ring, pads from the pad list, partitions and banks placed by script
export DIE_AREA = 0 0 4000 4000
export CORE_AREA = 350 350 3650 3650
export TOP_PAD_LIST = $(TOP_FLOW)/pads.tsv
export FOOTPRINT_TCL = $(TOP_FLOW)/pad_ring.tcl
export MACRO_PLACE_HALO = 15 15
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export MAKE_TRACKS = $(ROOT)/flow/ewa_part/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Synthesis buffers high-fanout nets without knowing where their loads will stand, and its reset
# trees ran through the channel between P0 and P1 to the west receivers. They are taken out at
# the floorplan and built again by the repair after placement.
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan.tcl

# metal revision tie pairs, held from the floorplan on and placed beside their load
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/revision.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/revision.tcl

# Spare modules, one a tile of at most 130 um on a side, as in the partition: every cell of the
# top's own area lies within 100 um of one.
export SPARE_PITCH = 130
export SPARE_REACH = 100
export SPARE_PLAN = $(TOP_BUILD)/floorplan/spares.txt
export POST_PDN_TCL = $(ROOT)/flow/spares.tcl

# power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan.tcl
export TOP_FLOW_DIR = $(TOP_FLOW)

# corners
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# repair after placement
export PRE_RESIZE_TCL = $(TOP_FLOW)/repair.tcl
export TOP_TIMING_SDC = $(SDC_FILE)

# clock tree
# The cells' Liberty limits fanout to 8, clock nets included, so clusters stay at 8 sinks.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export PRE_CTS_TCL = $(TOP_FLOW)/clock_mux_split.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl

# timing repair
# The bucket banks ask for hold on their inputs, and a small margin keeps those ends met once
# the wires are extracted.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export ANTENNA_DIODES_TCL = $(ROOT)/flow/antenna_diodes.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/link_delay.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# fill cells alone: decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
