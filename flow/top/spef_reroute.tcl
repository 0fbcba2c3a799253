# Last round on extracted parasitics: route the detoured slew misses again

# The fourth round repairs the limits and routes its changes again, and a
# net so routed can come back round a detour. This round reads that
# layout's parasitics, as sign-off extracts them, and routes again each net
# that breaks the slew limit round a detour, without changing a cell.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPAIR_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_PATH)
set_propagated_clock [all_clocks]

source $::env(FASTROUTE_TCL)
source [file join $::env(FLOW_TOP_DIR) .. route_clean.tcl]
source $::env(FLOW_TOP_DIR)/detours.tcl
set count [reroute_detours $::env(REPORTS_DIR)/spef_reroute_drc.rpt spef_reroute]
puts "spef_reroute: $count nets routed again"
write_db $::env(RESULTS_DIR)/5_2_route.odb
