# After detailed placement

# Repair setup again on the legal placement
# Global placement leaves a few control cells over u_slice0, and the
# legalizer puts them on either side of it, so that some paths of the control
# strip cross the slice more than once. The cells keep their places now. The
# detailed placement step reads the platform's wire values and sets no cells
# apart, so the top's wire values and the list of barred cells are set again
# first.
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_TOP_DIR)/placement_latency.tcl
estimate_parasitics -placement
repair_timing -setup -skip_cell_moves -verbose
source $::env(FLOW_TOP_DIR)/join_regions.tcl
detailed_placement
check_placement -verbose
