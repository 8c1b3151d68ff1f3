export DESIGN_NAME = nelson_qm
export DESIGN_NICKNAME = nelson_qm
export PLATFORM = ihp-sg13g2

FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_CONFIG_DIR)/..)

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR = $(KIT_REF)/sg13g2_sram
IO_DIR = $(KIT_REF)/sg13g2_io
SRAM_MACROS = RM_IHPSG13_1P_1024x16_c2_bm_bist \
              RM_IHPSG13_1P_1024x32_c2_bm_bist \
              RM_IHPSG13_1P_1024x64_c2_bm_bist

# netlist and constraints
LAYOUT_NETLIST ?= $(PROJECT_DIR)/build/synth/nelson_qm.v
LAYOUT_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_NETLIST_FILES = $(LAYOUT_NETLIST)
export SDC_FILE = $(LAYOUT_SDC)

# kit views, with the kit's own pad files in place of the platform's
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(IO_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(IO_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                             $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan
export DIE_AREA = 0 0 2280 2280
export CORE_AREA = 415.2 415.8 1865.28 1867.32
export FOOTPRINT_TCL = $(FLOW_CONFIG_DIR)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_CONFIG_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_CONFIG_DIR)/rows.tcl
export PDN_TCL = $(FLOW_CONFIG_DIR)/pdn.tcl
export MAKE_TRACKS = $(FLOW_CONFIG_DIR)/tracks.tcl
export POST_PDN_TCL = $(FLOW_CONFIG_DIR)/pad_straps.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export DONT_BUFFER_PORTS = 1

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# scan chains, stitched by location once the cells have places
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/scan_stitch.tcl
export SCAN_CHAINS_FILE = $(WORK_HOME)/scan_chains.txt

# clock trees
# The fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8.
# The registers behind each clock gate spread over a whole FIFO, so a leaf may
# span 160 um to fill up. The tree is built of buffers alone, without the smallest
# size, and the skew limit also holds the trees behind the test clock muxes to
# the core tree. The tree builder needs no buffer distance on this kit.
# CTS_ARGS replaces the single settings, so it repeats them.
export PRE_CTS_TCL = $(FLOW_CONFIG_DIR)/cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 160
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_MAX_SKEW = 0.3
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_MAX_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_CONFIG_DIR)/post_cts.tcl
export CONSTRAINTS_SDC = $(LAYOUT_SDC)
export TEST_MODE_SDCS = $(PROJECT_DIR)/constraints/shift.sdc $(PROJECT_DIR)/constraints/capture.sdc

# repair
# Hold into the SRAM inputs needs a 0.1 ns margin on this kit, or it fails
# again after extraction.
export HOLD_SLACK_MARGIN = 0.1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/post_global_route.tcl
# The hook repairs antennas with a margin, in place of the stock repair.
export SKIP_ANTENNA_REPAIR = 1
export ROW_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export FILL_CELLS = $(ROW_FILL_CELLS)

# detailed route
# Antennas are repaired at global route, where diodes still find room.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
