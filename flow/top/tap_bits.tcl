# Crossbar tap bits beside their register

# Each bit of a tap selects one of eight chains that arrive at the height
# of the bit's read pins, and its register drives the slice pin at about the
# same height. Global placement runs before the source registers are moved
# to their read pins and before the chains exist, so it put the bit's
# multiplexer where the unplaced sources pulled it, up to 80 um away. The
# chain's last repeater then drove that wire and back (a slew of 400 ps at
# the multiplexer's inputs) and the multiplexer's output drove it again
# into the register (22 fF, 280 ps), about 200 ps of the crossbar's worst
# path. This moves the cells that serve one bit alone, the fan-in of its
# register's D pin within the tap through nets of one load, onto the
# register, before the legalizer. The select decode, shared by all bits,
# stays where it is and is buffered by repair.

set block [ord::get_db_block]

# Cells of a register's fan-in that drive nothing else
proc bit_cone {flop prefix} {
    set cone {}
    set frontier [list [$flop findITerm D]]
    while {[llength $frontier]} {
        set iterm [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            } else {
                incr loads
            }
        }
        if {$driver eq "NULL" || $loads != 1} {
            continue
        }
        set inst [$driver getInst]
        if {![string match $prefix* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"
            || [[$inst getMaster] isSequential] || [$inst getName] in $cone} {
            continue
        }
        lappend cone [$inst getName]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend frontier $input
            }
        }
    }
    return $cone
}

set moved 0
set bits 0
set distance 0.0
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {![regexp {^(u_tap[0-7])/[ab]_data\[\d+\]} $plain -> tap] || ![[$inst getMaster] isSequential]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach name [bit_cone $inst $tap/] {
        set cell [$block findInst $name]
        lassign [$cell getLocation] cell_x cell_y
        set distance [expr {$distance + abs($cell_x - $x) + abs($cell_y - $y)}]
        $cell setLocation $x $y
        incr moved
    }
    incr bits
}
if {!$bits} {
    utl::error FLW 969 "tap_bits: no tap register bits found"
}
set dbu [$block getDbUnitsPerMicron]
puts [format "tap_bits: %d cells of %d tap register bits moved onto their register, %.1f um each on average" \
    $moved $bits [expr {$moved ? $distance / $moved / $dbu : 0.0}]]
