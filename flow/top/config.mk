# Top flow settings

TOP_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
include $(TOP_DIR)/../common.mk

# Design
# The layout is timed in mode both, with functional and shift paths at the
# functional period, so that shift paths get hold repair too.
export DESIGN_NAME = smf_top
export SDC_FILE = $(PROJECT_DIR)/constraints/smf_top.sdc
export SDC_MODE = both
export FLOW_TOP_DIR = $(abspath $(TOP_DIR))

# Libraries
# The slice comes as a hardened macro with a view for each corner, from
# SLICE_LEF and SLICE_LIB_SLOW and _FAST.
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW)
MACRO_LIBS_SLOW = $(SLICE_LIB_SLOW)
MACRO_LIBS_FAST = $(SLICE_LIB_FAST)
export LAYER_PARASITICS_FILE = $(TOP_DIR)/layer_rc.tcl

# Floorplan
# Outline, slice places, pins and regions come from floorplan.py.
include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/../scan_swap.tcl
export SCAN_KEEP = u_reset[./]u_*_sync[./]*
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.27
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# Routing layers
# M8 and M9 carry the power grid alone.
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_DIR)/fastroute.tcl
# Repair on the global routes legalized its new repeaters into the nearest
# free rows, the edge rows over the slices, and its incremental route then
# overflowed by 21,096 tracks, so timing is repaired after detailed routing.
export SKIP_INCREMENTAL_REPAIR = 1

# Placement
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/before_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/after_global_place.tcl
export PRE_RESIZE_TCL = $(TOP_DIR)/placement_latency.tcl
export POST_RESIZE_TCL = $(TOP_DIR)/after_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/join_regions.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/after_detail_place.tcl
export CROSSBAR_BUFFER = BUFx12f_ASAP7_75t_L

# Keep buffering out of global placement
# Its own repair grew branching repeater trees along the crossbar, with
# nearly twice the buffers and M6 over the worst cut at 108% of its tracks.
# The next stage buffers the long nets in plain chains, and timing repair
# follows the clock tree.
export GPL_KEEP_OVERFLOW = 0
export PLACE_DENSITY = 0.45

# Clock tree
# The tree balances the slices' clock pins against the top's registers by
# the insertion that the slice view gives.
export PRE_CTS_TCL = $(TOP_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts_post.tcl
export TOP_SDC_PATH = $(PROJECT_DIR)/constraints/smf_top.sdc
# Margins of the last repair round on the routed top, on parasitics
# extracted as sign-off extracts them
export SPEF_SETUP_MARGIN = 25
export SPEF_HOLD_MARGIN = 3
export SPEF_SLEW_MARGIN = 10

# Build the leaves without looking at the data paths. The stock tree along
# the whole strip grew 351 buffers in 29 levels, so the trunk to one tap a
# channel is built by cts_pre.tcl, which adds the tap nets to these
# arguments. The timing-aware tree put the slice clock pins 205 ps before
# the taps' registers, the early end of the slices' insertion.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_timing
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
# Mean arrival at the slice's registers behind its clock pin, SS
export SLICE_INSERTION = 255
# Later clock for the taps at both ends of the strip, SS
# Their farthest sources are six channels away, one more than any other
# tap's, and their registers drive slices with over 270 ps to spare.
export END_TAP_CLOCK_DELAY = 60

# Final
# The slices' GDS is merged in. Their SRAMs have no layout of their own.
export ADDITIONAL_GDS = $(SLICE_GDS)
