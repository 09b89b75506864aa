ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW = $(ROOT)/flow/ewa_top
TOP_BUILD ?= $(ROOT)/build/flow_top
TOP_PART_VIEWS ?= $(ROOT)/build/flow_part/results/ihp-sg13g2/ewa_part/base
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# design
export DESIGN_NAME = ewa_top
export DESIGN_NICKNAME = ewa_top
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(TOP_BUILD)
export VERILOG_FILES = $(TOP_BUILD)/rtl.f
export SDC_FILE = $(TOP_FLOW)/ewa_top_func.sdc
export NUM_CORES ?= 4

# partitions and bucket banks; the pad cells' views come with FOOTPRINT_TCL
export ADDITIONAL_LEFS = $(TOP_PART_VIEWS)/ewa_part.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(TOP_PART_VIEWS)/ewa_part_slow.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(TOP_PART_VIEWS)/ewa_part_fast.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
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
export REMOVE_ABC_BUFFERS = 0
export DONT_BUFFER_PORTS = 1
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan.tcl

# power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan.tcl
