# Top stage report

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FLOW_TOP_DIR) .. stage_report.tcl]
set stage $::env(STAGE)
load_design $stage.odb $stage.sdc
if {$stage eq "3_place"} {
    source $::env(FLOW_TOP_DIR)/placement_latency.tcl
} else {
    set_propagated_clock [all_clocks]
}
if {[string match 6_* $stage]} {
    source [file join $::env(FLOW_TOP_DIR) .. cut_resistance.tcl]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/${stage}_report.spef
    read_spef $::env(RESULTS_DIR)/${stage}_report.spef
} elseif {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Count cells
report_cells $stage

# Check that scan_en has a buffer tree
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set sinks 0
set widest 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        } else {
            incr sinks
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts [format "\nscan_en: %d buffers and inverters reach %d pins, at most %d loads on a net" $buffers $sinks $widest]

# Report the clock tree
# The slices' clock pins are compared with the top's own registers, which
# the tree should reach later by about the slices' own insertion.
if {$stage ne "3_place"} {
    puts "\nClock tree"
    report_clock_skew
    set slice_arrivals [lmap pin [get_pins u_slice*/clk] {get_property $pin arrival_max_rise}]
    puts [format "  slice clock pins, latest arrival: %.1f to %.1f ps" \
        [tcl::mathfunc::min {*}$slice_arrivals] [tcl::mathfunc::max {*}$slice_arrivals]]
    report_clock_latency
}

# Report timing at each corner
report_corners

# Report the paths of the known risks at the slow corner
proc report_risk {title args} {
    puts "\n$title"
    if {[catch {report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} {*}$args} message]} {
        puts "no such path: $message"
    }
}
report_risk "Crossbar from the read register of u_slice7 to u_tap0" \
    -from [get_pins u_slice7/rd_*] -to [get_cells u_tap0/*]
report_risk "Walker broadcast to u_slice7" -from [get_cells u_walker/*] -to [get_pins u_slice7/step_*]
report_risk "Fill command to u_slice7" -to [get_pins u_slice7/fill_cmd_*]
report_risk "Pop commands to u_slice7" -to [get_pins u_slice7/pop_*]
report_risk "Barrier update" -to [get_cells u_barriers/*]
puts "\nWorst setup paths at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout capacitance slew}
if {$stage ne "3_place"} {
    puts "\nWorst hold paths at the fast corner"
    report_checks -path_delay min -scenes fast -group_path_count 10 -format end
    report_checks -path_delay min -scenes fast -group_path_count 2 -fields {fanout capacitance slew}
}
