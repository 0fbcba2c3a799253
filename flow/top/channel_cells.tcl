# Keep repair cells in the channels

# Repair places its buffers along each net, over the slices, and the
# legalizer then takes each to the nearest free row. For the crossbar's
# repeaters that was often the edge rows above or below a slice, so each bus
# bit ran up from its own height to the edge and back, overflowing the edge
# rows and adding up to 400 ps to the crossbar. Each movable cell that stands
# within a slice's span is moved here into the channel beside the nearer edge
# of that slice, at the mean height of the pins that it connects to inside
# the slices' height. Cells on the way to a top-level port stay in the edge
# rows, which hold the port buffers.

source $::env(FLOORPLAN_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan(slice_size) slice_width slice_height
set spans {}
foreach origin $::floorplan(slices) {
    lassign $origin x y
    lappend spans [list [expr {round($x * $dbu)}] [expr {round(($x + $slice_width) * $dbu)}]]
}
lassign [lindex $::floorplan(slices) 0] first_x slice_y0
set low [expr {round(($slice_y0 + 0.5) * $dbu)}]
set high [expr {round(($slice_y0 + $slice_height - 0.5) * $dbu)}]
set clearance [expr {round(0.6 * $dbu)}]

# Find single-input repeaters
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return 0
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    return [expr {$inputs == 1}]
}

# Mark the repeater chains of the top-level ports
set port_cells [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        lappend frontier $net
    }
}
set seen_nets [dict create]
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen_nets [$net getName]]} {
        continue
    }
    dict set seen_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $port_cells [$inst getName]] || ![is_repeater $inst]} {
            continue
        }
        dict set port_cells [$inst getName] 1
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND}} {
                lappend frontier $other_net
            }
        }
    }
}

# Move the cells that stand within a slice's span
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED}} {
        continue
    }
    if {[$inst getGroup] ne "NULL" || [dict exists $port_cells [$inst getName]]} {
        continue
    }
    if {[string match TAPCELL* [$inst getName]] || [$master getType] ne "CORE"} {
        continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set centre [expr {$x + $width / 2}]
    foreach span $spans {
        lassign $span x0 x1
        if {$centre < $x0 || $centre >= $x1} {
            continue
        }
        if {$centre - $x0 < $x1 - $centre} {
            set x [expr {$x0 - $clearance - $width}]
        } else {
            set x [expr {$x1 + $clearance}]
        }

        # Take the mean height of the connected pins inside the slices' height
        set sum 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                lassign [$other getAvgXY] found pin_x pin_y
                if {$found && $pin_y >= $low && $pin_y <= $high} {
                    incr sum $pin_y
                    incr count
                }
            }
        }
        if {$count} {
            set y [expr {$sum / $count}]
        }
        set y [expr {min(max($y, $low), $high - [$master getHeight])}]
        $inst setLocation $x $y
        incr moved
        break
    }
}
puts "channel_cells: [dict size $port_cells] cells kept on the ports' paths, $moved cells moved into the channels"
