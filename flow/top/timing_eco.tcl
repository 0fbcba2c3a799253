# Timing ECO on the routed top

# The descriptor port's decode registers take wide ORs and ANDs of their
# inputs, whose gates have one slow and one fast edge. The clock derates
# leave these input paths a narrow window between setup at SS and hold at
# FF, and hold repair pads them with buffers, which delay both edges alike.
# The repair rounds then end with setup missed by up to 14 ps on a register
# whose hold is met by 1 ps. This stage puts tied-input AND4 or OR4 gates in
# place of such a run of hold buffers. An AND4 rises slowly and falls
# quickly, an OR4 the other way round, so the run keeps its delay on the
# edge that hold needs and loses it on the edge that setup needs. A run
# keeps the gates only where its register's setup slack gains and its hold
# slack stays positive.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# Read the constraints again on these parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_PATH)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Find the runs of hold buffers on paths below the stage's setup margin
# A run that starts at a port is left alone, since the port's net feeds
# other registers too. The margin covers the difference between this
# extraction and sign-off's, up to 2.4 ps on the decode registers.
proc hold_buffer {inst} {
    expr {[regexp {^(.*/)?hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}
proc failing_runs {} {
    set runs [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $::env(TIMING_ECO_SETUP_MARGIN) -group_path_count 100 -endpoint_path_count 10] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {[llength [get_pins -quiet $endpoint]] == 0} {
            continue
        }
        set run {}
        foreach point [concat [get_property $path_end points] {{}}] {
            set inst ""
            if {$point ne ""} {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {[hold_buffer $inst]} {
                    lappend run $inst
                    continue
                }
            }
            if {[llength $run] && ![llength [[[[lindex $run 0] findITerm A] getNet] getBTerms]]} {
                dict set runs [[lindex $run 0] getName] [list $run $endpoint]
            }
            set run {}
        }
    }
    return $runs
}

# Put gates of one master in place of a run, or put the run back
# Returns the new gates and nets, or nothing where the register gains no
# setup slack or loses its hold slack.
proc try_gates {run endpoint master gates} {
    global block count
    set pin [get_pins $endpoint]
    set setup [get_property $pin slack_max]
    set input [[[lindex $run 0] findITerm A] getNet]
    set output [[[lindex $run end] findITerm Y] getNet]
    set places [lmap inst $run {$inst getLocation}]
    [[lindex $run 0] findITerm A] disconnect
    [[lindex $run end] findITerm Y] disconnect
    set net $input
    set new_gates {}
    set new_nets {}
    for {set index 0} {$index < $gates} {incr index} {
        set gate [odb::dbInst_create $block $master timing_eco_gate[incr count]]
        $gate setLocation {*}[lindex $places [expr {min($index, [llength $places] - 1)}]]
        $gate setPlacementStatus PLACED
        foreach input_pin {A B C D} {
            [$gate findITerm $input_pin] connect $net
        }
        if {$index == $gates - 1} {
            set net $output
        } else {
            set net [odb::dbNet_create $block timing_eco_net$count]
            lappend new_nets $net
        }
        [$gate findITerm Y] connect $net
        lappend new_gates $gate
    }
    set new_setup [get_property $pin slack_max]
    set new_hold [get_property $pin slack_min]
    set names [join [lmap inst $run {$inst getName}] { }]

    # Give the register the scan flop with the least hold time where hold
    # misses
    set register [$block findInst [file dirname $endpoint]]
    set flop_master [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
    set register_master ""
    if {$new_setup > $setup && $new_hold <= 0 && $register ne "NULL" && [string match SDFH* [[$register getMaster] getName]]} {
        set register_master [$register getMaster]
        $register swapMaster $flop_master
        set new_setup [get_property $pin slack_max]
        set new_hold [get_property $pin slack_min]
    }
    set result "$gates [$master getName][expr {$register_master ne "" ? " and an SDFHx4" : ""}], setup [format %.1f $setup] to [format %.1f $new_setup] ps, hold [format %.1f $new_hold] ps at $endpoint"
    if {$new_setup > $setup && $new_hold > 0} {
        puts "timing_eco: $names become $result"
        if {$register_master ne ""} {
            lappend new_gates $register
        }
        return [list $new_gates $new_nets]
    }
    puts "timing_eco: $names stay, not $result"
    if {$register_master ne ""} {
        $register swapMaster $register_master
    }
    foreach gate $new_gates {
        odb::dbInst_destroy $gate
    }
    foreach new_net $new_nets {
        odb::dbNet_destroy $new_net
    }
    [[lindex $run 0] findITerm A] connect $input
    [[lindex $run end] findITerm Y] connect $output
    return {}
}

# Replace the runs on the failing paths
# A register that gains gets the scan flop with the least hold time.
proc replace_runs {} {
    global block
    set and_master [[ord::get_db] findMaster AND4x1_ASAP7_75t_L]
    set or_master [[ord::get_db] findMaster OR4x1_ASAP7_75t_L]
    set flop_master [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
    set added {}
    set touched {}
    set runs [failing_runs]
    puts "timing_eco: [dict size $runs] runs of hold buffers on paths that miss setup"
    dict for {first entry} $runs {
        lassign $entry run endpoint
        set input [[[lindex $run 0] findITerm A] getNet]
        set output [[[lindex $run end] findITerm Y] getNet]
        set inner [lmap inst [lrange $run 0 end-1] {[$inst findITerm Y] getNet}]
        set result {}
        foreach master [list $and_master $or_master] {
            for {set gates [expr {([llength $run] + 1) / 2}]} {$gates <= [llength $run] && ![llength $result]} {incr gates} {
                set result [try_gates $run $endpoint $master $gates]
            }
        }
        if {![llength $result]} {
            continue
        }
        lassign $result new_gates new_nets
        foreach inst $run {
            odb::dbInst_destroy $inst
        }
        foreach driven $inner {
            odb::dbNet_destroy $driven
        }
        lappend added {*}$new_gates
        lappend touched $input $output {*}$new_nets
    }
    return [list $added $touched]
}

# Legalize the new cells alone and route their nets
proc place_and_route {added touched tag} {
    global block
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_connect
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend touched $net
            }
        }
    }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_until_clean $::env(REPORTS_DIR)/timing_eco_drc.rpt $tag
}

# Replace runs until none gains, then take hold buffers off what misses
# Each pass times the new gates' nets on estimates. The unbuffering keeps
# the hold slack through each buffer that it takes off above the buffer's
# delay at FF by 3 ps, where the rounds before kept 8 ps for the wire that a
# removal leaves. Hold is not repaired here: the repair's hold step pads
# hundreds of registers that meet hold narrowly.
source [file join $::env(FLOW_TOP_DIR) .. route_clean.tcl]
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
set count 0
set added {}
set touched {}
for {set pass 1} {$pass <= 4} {incr pass} {
    lassign [replace_runs] pass_added pass_touched
    if {![llength $pass_added]} {
        break
    }
    lappend added {*}$pass_added
    lappend touched {*}$pass_touched
}
source $::env(FLOW_TOP_DIR)/unbuffer_holds.tcl
unbuffer_hold_paths $::env(TIMING_ECO_SETUP_MARGIN) $::env(TIMING_ECO_HOLD_MARGIN) 2 [flat_port_offset $::env(SLICE_INSERTION)]
lappend touched {*}[unbuffered_nets]

# Size the cells of the paths still below the margin
# Sizing leaves every net's parasitics valid, so each trial is timed as
# sign-off would time it. A cell takes the size, or the buffer, that gains
# its register the most setup slack while hold keeps the stage's margin.
proc size_family {master} {
    set name [$master getName]
    if {[regexp {^(BUF|HB)} $name]} {
        set pattern {^(BUFx[0-9]+f?|HB[0-9]xp67)_ASAP7_75t_L$}
    } elseif {[regexp {^(SDFH)x} $name]} {
        set pattern {^SDFHx[0-9]_ASAP7_75t_L$}
    } elseif {[regexp {^([A-Z0-9]+?)(x[0-9p]+)_ASAP7_75t_L$} $name -> base]} {
        set pattern "^${base}x\[0-9p\]+_ASAP7_75t_L\$"
    } else {
        return {}
    }
    set family {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set candidate_name [$candidate getName]
            if {[regexp $pattern $candidate_name] && ([regexp {^HB} $candidate_name] || ![regexp {x1p|xp[0-9]} $candidate_name])} {
                lappend family $candidate
            }
        }
    }
    return $family
}
proc size_path {endpoint hold_keep} {
    set pin [get_pins $endpoint]
    set path_end [find_timing_paths -path_delay max -to $pin]
    set best {}
    set best_setup [get_property $pin slack_max]
    foreach point [get_property $path_end points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} {
            continue
        }
        set inst [sta::sta_to_db_inst [$point_pin instance]]
        if {[$inst isDoNotTouch]} {
            continue
        }
        set original [$inst getMaster]
        foreach candidate [size_family $original] {
            if {$candidate eq $original} {
                continue
            }
            $inst swapMaster $candidate
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            if {$setup > $best_setup + 0.05 && $hold >= $hold_keep} {
                set best [list $inst $candidate]
                set best_setup $setup
            }
            $inst swapMaster $original
        }
    }
    return [list $best $best_setup]
}
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(TIMING_ECO_SETUP_MARGIN) -group_path_count 100] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[llength [get_pins -quiet $endpoint]] == 0} {
        continue
    }
    for {set step 0} {$step < 6 && [get_property [get_pins $endpoint] slack_max] < $::env(TIMING_ECO_SETUP_MARGIN)} {incr step} {
        lassign [size_path $endpoint $::env(TIMING_ECO_HOLD_KEEP)] best setup
        if {![llength $best]} {
            break
        }
        lassign $best inst master
        puts "timing_eco: [$inst getName] from [[$inst getMaster] getName] to [$master getName], setup [format %.1f $setup] ps at $endpoint"
        $inst swapMaster $master
        lappend added $inst
    }
}

# Size up the drivers of nets near the slew limit
# A scan link of 162 um from one BUFx2 read 324.6 ps at sign-off against
# the 320 ps limit, where the rounds' extraction had it within their margin.
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
        }
    }
    if {$worst < $::env(TIMING_ECO_SLEW_LIMIT)} {
        continue
    }
    set inst [$driver getInst]
    set original [$inst getMaster]
    set chosen ""
    foreach candidate [lsort -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} [size_family $original]] {
        if {[$candidate getWidth] <= [$original getWidth]} {
            continue
        }
        set chosen $candidate
        break
    }
    if {$chosen ne ""} {
        puts "timing_eco: [$inst getName] from [$original getName] to [$chosen getName] for a slew of [format %.1f $worst] ps on [$net getName]"
        $inst swapMaster $chosen
        lappend added $inst
    }
}

place_and_route [lsort -unique $added] $touched timing_eco
report_worst_slack -max
report_worst_slack -min

# Fill the free sites again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
