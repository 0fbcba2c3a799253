# Extraction for the repair on sign-off's terms

# Read the routed top from DEF and extract it as sign-off does: one corner
# of the platform's rules, with the vias' resistance.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source [file join [file dirname [file normalize [info script]]] .. cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
