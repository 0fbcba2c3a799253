# Route again the nets that break the slew limit round a detour

# A hop over a slice that the repair rounds route again goes into a full
# M6 and can come back two or three times its length: the base's third
# layout pass had three pins at 341 to 356 ps against 320 ps, on hops of
# about 127 um that were routed as 205 to 302 um. Routed again alone on the
# final database, two of them came back at 146 and 166 um, clean. Every
# net with a pin over the slew limit on the parasitics read, whose wire is
# longer than its pins' half perimeter by more than a third plus 10 um, is
# routed again. Returns the number of nets.
proc reroute_detours {report tag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    with_output_to_variable lines { report_check_types -max_slew -violators }
    set nets {}
    foreach line [split $lines "\n"] {
        if {![string match "*VIOLATED*" $line]} {
            continue
        }
        set pin [lindex $line 0]
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set half [expr {[half_perimeter $net] / double($dbu)}]
        set length [expr {[$wire getLength] / double($dbu)}]
        if {$length > 1.33 * $half + 10} {
            puts [format "%s: %s, %.1f um of wire over pins %.1f um apart, at %s" $tag [$net getName] \
                $length $half $pin]
            dict set nets [$net getName] $net
        }
    }
    if {![dict size $nets]} {
        return 0
    }
    route_nets_again [dict values $nets] $report $tag
    return [dict size $nets]
}
