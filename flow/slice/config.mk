# Slice flow settings

SLICE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SLICE_DIR)/../..)
include $(SLICE_DIR)/../common.mk

# Design
export DESIGN_NAME = smf_slice
export SDC_FILE = $(PROJECT_DIR)/constraints/smf_slice.sdc

# Libraries
# The SRAM macros have a typical view only, which serves both corners under
# the derates of the constraints.
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
MACRO_LIBS_SLOW = $(MACRO_LIBS)
MACRO_LIBS_FAST = $(MACRO_LIBS)

# Floorplan
# The outline is derived from the synthesized cell area by floorplan.py.
include $(SLICE_OUTLINE)
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macro_place.tcl

# Every bank takes the fill data, but the two bank pairs face two channels,
# so about 150 nets cross the inner banks. Flush with the core's edge, they
# had only the 2.16 um strip above the banks and overflowed it at global
# route. Three macro grid steps of rows above the banks carry them.
export BANK_TOP_GAP = 6.48
# The channel between the staging macros of an operand holds its output
# register and, below it, its 128 pins at two M5 tracks each, which take
# 12.3 um and about 15 um between the supply stripes.
export STAGE_CHANNEL = 19.44
# The outer macros keep this far from the core's west and east edges. The
# column carries the crossbar pins beside the macros on M3 and M5 to the
# middle band, about 110 nets on each edge beside the banks.
export MACRO_EDGE_GAP = 4.32
# The M5 supply stripes as pdn.tcl draws them once snapped to the M5 tracks:
# the west edge of the first, the step from one to the next (VDD and VSS
# alternate, 23 tracks) and their width. macro_place.tcl keeps the ends of
# the macros' M4 supply bars between two stripes, and report_place.tcl
# checks that against the stripes drawn.
export SUPPLY_STRIPE_X0 = 3.024
export SUPPLY_STRIPE_STEP = 1.104
export SUPPLY_STRIPE_WIDTH = 0.408
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(SLICE_DIR)/tapcell.tcl
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/../scan_swap.tcl

# Routing layers
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
# No scan chain may end on the first stage of a synchronizer.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_DIR)/scan_stitch.tcl
export SCAN_NOT_LAST = *_sync.first*
export PRE_IO_PLACEMENT_TCL = $(SLICE_DIR)/pins.tcl
export POST_RESIZE_TCL = $(SLICE_DIR)/port_buffers.tcl

# Drop rows of the top's grid, counted from the slice's south edge: one row
# under each bump row of the top, 40 um apart, each of four M8 straps (VDD,
# VSS, VDD, VSS) 3.5 um apart whose via stacks land on the M5 stripes. East
# and west pins keep this far from each strap.
export DROP_ROW_FIRST = 16.27
export DROP_ROW_PITCH = 40.0
export DROP_ROW_COUNT = 5
export DROP_STRAP_PITCH = 3.5
export DROP_STRAP_COUNT = 4
export DROP_ROW_KEEPOUT = 0.5
export PLACE_DENSITY_LB_ADDON = 0.20

# Clock tree
# The tree is bounded in skew so that port registers stay near the mean
# arrival, and in slew at the slow corner so that the typical corner stays
# under the kit's clock slew limit.
export PRE_CTS_TCL = $(SLICE_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_DIR)/cts_post.tcl
export SLICE_SDC_PATH = $(PROJECT_DIR)/constraints/smf_slice.sdc
export CTS_ARGS = -max_skew 25 -max_slew 65
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# Routing
export FASTROUTE_TCL = $(SLICE_DIR)/fastroute.tcl
