# Top hand-off views of one corner

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# Read this corner's libraries alone, the slice's view of the corner last
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_liberty $::env(SLICE_VIEW_DIR)/smf_slice_$corner.lib
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the constraints of the views
# The copy has no set_driving_cell, which the timing model would otherwise
# add to every arc from the clock ports.
set ::clock_tree_built 1
read_sdc $views/smf_top.sdc
set_propagated_clock [all_clocks]

# Extract and write the parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/smf_top_$corner.spef
read_spef $views/smf_top_$corner.spef
report_worst_slack -max
report_worst_slack -min

# Write the timing model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name smf_top_$corner $views/smf_top_$corner.lib

# Write the abstract and the netlist once
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/smf_top.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/smf_top.v
}
