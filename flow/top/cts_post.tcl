# Clock tree completion

# Time the built tree
# The constraints are read again now that the tree stands, so that the port
# delays count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_PATH)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_TOP_DIR)/clock_balance.tcl
report_clock_skew

# Repair setup and hold, then legalize
# Repair buffers go into the channels, and those that stand in a fenced
# channel join its region, or the legalizer would move them out of it.
source $::env(FLOW_TOP_DIR)/tap_nets.tcl
hold_tap_nets
repair_timing_helper
release_tap_nets
source $::env(FLOW_TOP_DIR)/channel_cells.tcl
source $::env(FLOW_TOP_DIR)/join_regions.tcl
detailed_placement
check_placement -verbose
