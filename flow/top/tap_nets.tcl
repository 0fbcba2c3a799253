# Taps' D nets out of hold repair's reach

# Each tap register's D net carries the select of eight sources, the
# farthest six channels away. Hold buffers there for a near source cost the
# far ones 70 to 240 ps, so hold repair is kept to the near source's own
# branch. The procedures share their list, since hooks run inside a proc.
proc hold_tap_nets {} {
    set ::held_tap_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^u_tap[0-7]/[ab]_data} $name] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set net [[$inst findITerm D] getNet]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
            lappend ::held_tap_nets $net
            $net setDoNotTouch 1
        }
    }
    puts "tap_nets: [llength $::held_tap_nets] tap D nets held"
}

proc release_tap_nets {} {
    foreach net $::held_tap_nets {
        $net setDoNotTouch 0
    }
    set ::held_tap_nets {}
}
