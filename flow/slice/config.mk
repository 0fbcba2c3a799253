# Slice flow settings

SLICE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SLICE_DIR)/../..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = smf_slice
export DESIGN_NICKNAME = smf_slice
export SDC_FILE = $(PROJECT_DIR)/constraints/smf_slice.sdc
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# Libraries
# Flops and clock buffers are LVT. The SRAM macros have a typical view only,
# which serves both corners under the derates of the constraints.
export ASAP7_USE_VT = LVT
export CORNER = WC
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The outline is derived from the synthesized cell area by floorplan.py.
include $(SLICE_OUTLINE)
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macro_place.tcl
export STAGE_CHANNEL = 12.96
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(SLICE_DIR)/tapcell.tcl
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
# No scan chain may end on the first stage of a synchronizer.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_DIR)/scan_stitch.tcl
export SCAN_NOT_LAST = *_sync.first*
export PRE_IO_PLACEMENT_TCL = $(SLICE_DIR)/pins.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export SKIP_REPORT_METRICS = 1
