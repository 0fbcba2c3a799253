# Flow settings of both levels

# Design
export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# Libraries
# Flops and clock buffers are LVT. Each corner's list adds the macros' view
# of that corner, which a level names in MACRO_LIBS_SLOW and _FAST.
export ASAP7_USE_VT = LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS_FAST)
export GDS_ALLOW_EMPTY = fake.*
export REMOVE_ABC_BUFFERS = 0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Clock tree
# Timing is repaired in each level's POST_CTS_TCL, once the constraints are
# read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5
