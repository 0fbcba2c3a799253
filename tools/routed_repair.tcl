# Timing repair on the routed top

# Repair setup, hold and limits on extracted parasitics, route the changes
# and extract again, a few rounds. The crossbar's repeaters and nets are
# dont_touch and stay as placed. Times are in ps, as in the constraints.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin 5
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_2_route.odb
