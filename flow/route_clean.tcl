# Detailed routing until no marker is left

# A call can stop with a knot or two, and the next goes on from its wires.
proc route_until_clean {report tag} {
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
        set file [open $report]
        set markers [regexp -all -line {^violation type:} [read $file]]
        close $file
        puts "$tag: routing call $call leaves $markers markers"
        if {!$markers} {
            return
        }
    }
    utl::error FLW 971 "$tag: $markers routing markers left after three calls"
}

# Route some nets again, alone: their wires are taken out, a load of each
# is taken off and on again so that the global router takes the net, and
# detailed routing runs until no marker is left. Prints each net's new
# length.
proc route_nets_again {nets report tag} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
        $net setDoNotTouch $held
    }
    global_route -end_incremental
    route_until_clean $report $tag
    foreach net $nets {
        puts [format "%s: %s now %.1f um" $tag [$net getName] [expr {[[$net getWire] getLength] / double($dbu)}]]
    }
}

# Half perimeter of a net's pins, in database units
proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
