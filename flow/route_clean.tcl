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
