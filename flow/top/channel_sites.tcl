# Channels and free sites of the top

# Find the channel of an x
# Channel k lies west of slice k, so the channel is the number of slices
# whose west edge lies at or west of x.
proc channel_at {x slice_x0} {
    set channel 0
    foreach x0 $slice_x0 {
        if {$x < $x0} {
            return $channel
        }
        incr channel
    }
    return $channel
}

# Find the first x from x0 at which a cell of a width overlaps no span
proc first_free_x {spans x0 width} {
    set shifted 1
    while {$shifted} {
        set shifted 0
        foreach span $spans {
            lassign $span span_x0 span_x1
            if {$x0 < $span_x1 && $x0 + $width > $span_x0} {
                set x0 $span_x1
                set shifted 1
            }
        }
    }
    return $x0
}
