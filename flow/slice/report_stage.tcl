# Slice stage report

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] .. stage_report.tcl]
load_design $::env(STAGE).odb $::env(STAGE).sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
if {[string match 5_* $::env(STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Count cells
report_cells $::env(STAGE)

# Report the clock tree
puts "\nClock tree"
report_clock_skew
report_clock_latency

# Report timing at each corner
report_corners

puts "\nWorst paths"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout capacitance slew}
report_checks -path_delay min -scenes fast -group_path_count 2 -fields {fanout capacitance slew}
