# Timing repair on the routed top

# Repair setup, hold and limits on extracted parasitics, route the changes
# and extract again, a few rounds. The chains' nets are dont_touch and stay
# as routed. Times are in ps, as in the constraints.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Free the fixed signal cells for sizing
# The source register bits and the chains' repeaters were fixed for the
# legalizer's sake; fixed, the repair left their size alone, and the
# crossbar kept weak launches and missed by 167 ps at sign-off.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr freed
    }
}
puts "routed_repair: $freed fixed cells free for sizing"
source [file join $::env(FLOW_TOP_DIR) .. cut_resistance.tcl]

# Keep hold buffers off the taps' D nets
source $::env(FLOW_TOP_DIR)/tap_nets.tcl
hold_tap_nets
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -setup_margin 40 -hold_margin 20 \
    -design_args {-slew_margin 10 -cap_margin 10} -more_rounds -all_gains
release_tap_nets
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_2_route.odb
