ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
PART_FLOW = $(ROOT)/flow/ewa_part
PART_BUILD ?= $(ROOT)/build/flow_part
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# design
export DESIGN_NAME = ewa_part
export DESIGN_NICKNAME = ewa_part
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(PART_BUILD)
export VERILOG_FILES = $(PART_RTL)
export SDC_FILE = $(PART_FLOW)/ewa_part_func.sdc
export NUM_CORES ?= 8

# memories: two link buffers and the bin memory
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export CORNERS = slow fast

# floorplan: outline, memories and pins come from the floorplan generator
# The core was sized for 53.2%, within the 53% starting utilisation's tolerance, since the
# sorter's age with both phases grew the synthesized netlist and 53% put the outline 0.3% over
# the die area goal. The outline and pins of release 1.5's abstract are kept, so that the top's
# layout, made against that abstract, stands.
export FLOORPLAN_UTILISATION = 0.532
export FLOORPLAN_ABSTRACT = flow/ewa_part/abstract/ewa_part.lef
export FLOORPLAN_ASPECT = 1.26
export FLOORPLAN_HALO = 20
# logic between the facing pin edges of the link buffers, inside their keep-outs
export FLOORPLAN_CHANNEL = 80
export FLOORPLAN_MARGIN = 10
-include $(PART_BUILD)/floorplan/outline.mk
# The keep-outs are the generator's own blockages and cut rows. A halo here would also make the
# macro placer cover the logic channel between the link buffers with soft blockages, so that
# global placement left it empty and the memories' pins were wired round their ends.
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(PART_BUILD)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(PART_BUILD)/floorplan/pins.tcl
export MAKE_TRACKS = $(PART_FLOW)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 0
export POST_FLOORPLAN_TCL = $(ROOT)/flow/scan.tcl
export SCAN_CHAINS = 2

# Spare modules, one a tile of at most 130 um on a side. A square grid of pitch p leaves no
# point more than p/sqrt(2) from a module, 92 um here against a reach of 100 um.
export SPARE_PITCH = 130
export SPARE_REACH = 100
export SPARE_PLAN = $(PART_BUILD)/floorplan/spares.txt
export POST_PDN_TCL = $(ROOT)/flow/spares.tcl

# power grid
export PDN_TCL = $(PART_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ROOT)/flow/scan.tcl

# corners: both views of every memory
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
                        $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

# clock tree
# The cells' Liberty limits fanout to 8, clock nets included. Leaves of 8 sinks and the tree
# builder's own buffer family put the partition's latest register 0.22 ns later than release
# 1.7's, and the chip's sys_clk skew over its 0.8 ns, so leaves take 5 sinks and the tree may use
# every buffer size from 2x to 16x. Without a skew limit the tree builder clocks the memories
# about 0.7 ns ahead of the registers, which breaks the partition's 0.3 ns share of the chip's
# skew. The limit leaves 0.1 ns for the growth from estimated to extracted wires. No buffer
# distance is given: a repeater every 160 um made the tree 21 to 25 buffers deep, and the delay
# that balanced it ran between spills ahead of the clock gates. The gates themselves stand next to the clock pin
# (clock_gates.tcl).
export CTS_CLUSTER_SIZE = 5
export CTS_CLUSTER_DIAMETER = 60
export CTS_MAX_SKEW = 0.2
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -max_skew $(CTS_MAX_SKEW) -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PART_FLOW)/clock_tree.tcl
export PART_TIMING_SDC = $(SDC_FILE)

# timing repair
# The memories ask about 0.8 ns of hold on their inputs at the slow corner (0.35 at the fast
# one); a small margin keeps those ends met once the wires are extracted.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW)/global_route.tcl
export ANTENNA_DIODES_TCL = $(ROOT)/flow/antenna_diodes.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# fill cells alone: decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
