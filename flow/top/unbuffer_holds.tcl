# Hold buffers off paths that miss setup, where hold allows

# Hold repair in one round can pad a path whose hold gains slack in a later
# one, and setup repair takes no buffer out. On the balanced tree, a
# descriptor input kept five hold buffers (79 ps at FF) with 44.5 ps of hold
# slack left, and missed setup by 1.4 ps at sign-off. For each endpoint
# below the setup margin, this takes the path's hold buffers (at any level
# of the hierarchy) out one at a time, longest first, while the worst hold
# slack through the buffer stays above the hold margin by the buffer's fast
# delay and 5 ps for the wire that it leaves, and until the endpoint meets
# the margin or, if most is given, that many are off. A removal leaves the
# joined net's parasitics stale until the next extraction, so the rounds
# take one a path. The nets that the buffers joined are kept in
# ::unbuffered_nets, so that their wires can be taken out.
proc pin_or_port {name} {
    set found [get_pins -quiet $name]
    if {$found eq ""} {
        set found [get_ports -quiet $name]
    }
    return $found
}

proc buffer_delay_min {name} {
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    return [expr {min([get_property $output arrival_min_rise], [get_property $output arrival_min_fall])
                  - min([get_property $input arrival_min_rise], [get_property $input arrival_min_fall])}]
}

# Offset of flat timing's port budgets
# Flat timing counts the port budgets from the mean late arrival over every
# register, the slices' 8,284 each included, and the slices' registers see
# the clock later than the top's own, whose mean the top's timing reads.
# On the first balanced layout an input path read 12.3 ps worse flat. A
# slice's registers are taken at its clock pin plus its mean insertion.
proc flat_port_offset {insertion} {
    set top_sum 0.0
    set top_count 0
    foreach pin [all_registers -clock_pins] {
        if {[string match u_slice* [get_full_name $pin]]} {
            continue
        }
        set top_sum [expr {$top_sum + [get_property $pin arrival_max_rise]}]
        incr top_count
    }
    set slice_sum 0.0
    set slice_count 0
    foreach pin [get_pins u_slice*/clk] {
        set slice_sum [expr {$slice_sum + 8284 * ([get_property $pin arrival_max_rise] + $insertion)}]
        incr slice_count 8284
    }
    set top_mean [expr {$top_sum / $top_count}]
    set flat_mean [expr {($top_sum + $slice_sum) / ($top_count + $slice_count)}]
    puts [format "flat_port_offset: registers' mean %.1f ps at the top, %.1f ps flat" $top_mean $flat_mean]
    return [expr {max(0.0, $flat_mean - $top_mean)}]
}

# Paths from input ports are held to the setup margin plus port_offset.
proc unbuffer_hold_paths {setup_margin hold_margin {most 0} {port_offset 0.0}} {
    set block [ord::get_db_block]
    set ::unbuffered_nets {}
    set removed 0
    set ends 0
    # Paths are found again for each endpoint, since a removal deletes pins
    set targets [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max [expr {$setup_margin + $port_offset}]] {
        set target $setup_margin
        set start [get_full_name [get_property $path startpoint]]
        if {[llength [get_ports -quiet $start]] && [get_property [get_ports $start] direction] eq "input"} {
            set target [expr {$setup_margin + $port_offset}]
        }
        if {[get_property $path slack] < $target} {
            dict set targets [get_full_name [get_property $path endpoint]] $target
        }
    }
    dict for {end_name target} $targets {
        set buffers {}
        foreach point [get_property [find_timing_paths -path_delay max -to [pin_or_port $end_name]] points] {
            set name [get_full_name [get_property $point pin]]
            if {[regexp {^((?:.*/)?hold[0-9]+)/Y$} $name -> inst_name]} {
                lappend buffers [list $inst_name [buffer_delay_min $inst_name]]
            }
        }
        if {![llength $buffers]} {
            continue
        }
        incr ends
        set taken 0
        foreach entry [lsort -real -decreasing -index 1 $buffers] {
            lassign $entry inst_name fast
            if {[get_property [pin_or_port $end_name] slack_max] >= $target || ($most && $taken >= $most)} {
                break
            }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                continue
            }
            set hold [get_property [get_pins $inst_name/Y] slack_min]
            if {$hold - $fast - 5.0 < $hold_margin} {
                continue
            }
            set joined [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
            remove_buffers $inst_name
            if {[$block findInst $inst_name] ne "NULL"} {
                continue
            }
            incr removed
            incr taken
            foreach net_name $joined {
                lappend ::unbuffered_nets $net_name
            }
            puts [format "unbuffer_hold_paths: %s off the path to %s (%.1f ps at FF, hold %.1f ps before), setup now %.1f ps" \
                $inst_name $end_name $fast $hold [get_property [pin_or_port $end_name] slack_max]]
        }
    }
    set ::unbuffered_nets [lsort -unique $::unbuffered_nets]
    puts "unbuffer_hold_paths: $removed hold buffers taken off $ends paths below the setup margin"
}

# The surviving nets of the buffers taken out
proc unbuffered_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $::unbuffered_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}
