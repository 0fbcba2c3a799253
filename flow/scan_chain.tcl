# Scan chain steps shared by the levels

# Remove a tie-off that drives nothing but the port it was cut from
# The RTL ties the scan outputs low; the tie cell and any buffers that then
# drive nothing go.
proc drop_unloaded {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        drop_unloaded $input
    }
}

# Move the last flop that may end a chain to its end
# A chain must not end on a synchronizer's first stage, which pattern names.
proc end_chain_off {members pattern chain} {
    set last [expr {[llength $members] - 1}]
    for {set i $last} {$i >= 0 && [string match $pattern [[lindex $members $i] getName]]} {incr i -1} {}
    if {$i < 0} {
        utl::error FLW 933 "scan: chain $chain holds only flops that may not end it"
    }
    if {$i != $last} {
        set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]
    }
    return $members
}

# Join the flops from a net, in order
# Returns the last flop's output net and the wire between neighbours.
proc join_chain {block members previous} {
    set wire 0
    set last_place {}
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
        set box [$inst getBBox]
        if {[llength $last_place]} {
            set wire [expr {$wire + abs([$box xMin] - [lindex $last_place 0]) + abs([$box yMin] - [lindex $last_place 1])}]
        }
        set last_place [list [$box xMin] [$box yMin]]
    }
    return [list $previous $wire]
}

# Net of a scan input port, made if missing
proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}
