# Clock tree completion

# Time the built tree
# The constraints are read again now that the tree stands, so that the port
# delays count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_PATH)
set_propagated_clock [all_clocks]
# Balance the groups on global routes rather than placement's estimate:
# routed and extracted, the groups balanced on the estimate spread from
# -41 to +55 ps about the mean at SS
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M4} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
global_route -start_incremental
estimate_parasitics -global_routing
set balance_parasitics -global_routing
source $::env(FLOW_TOP_DIR)/clock_balance.tcl
global_route -end_incremental
estimate_parasitics -placement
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
