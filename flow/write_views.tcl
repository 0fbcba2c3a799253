# Hand-off views of one level and one corner

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set design $::env(VIEW_DESIGN)

# Read this corner's libraries alone, then the level's macros of the corner
# With several corners loaded, every view gets the slow corner's clock to
# output, which would hide hold misses at the level above. In the list of
# further libraries, CORNER stands for the corner and KIT_CORNER for the
# kit's name of it.
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach library [concat $::env($libraries) [string map [list KIT_CORNER $kit_corner CORNER $corner] $::env(VIEW_MACRO_LIBS)]] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract and write the parasitics
# They are read back before the constraints, because the constraints' mean
# arrival helper picks its reference pins from the wire delays it sees.
source [file join [file dirname [file normalize [info script]]] cut_resistance.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Read the constraints of the views
# The copy has no set_driving_cell, which the timing model would otherwise
# add to every arc from the clock ports.
set ::clock_tree_built 1
read_sdc $views/$design.sdc
set_propagated_clock [all_clocks]
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Write the timing model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Write the abstract and the netlist once
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/$design.v
}
