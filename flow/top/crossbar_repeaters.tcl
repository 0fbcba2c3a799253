# Crossbar repeaters, one per channel

# Each read-data bit of a slice feeds one mux input in every tap, and the
# taps stand in the eight channels. Left to repair, the bus got weak buffers
# every 60 um or so, which the legalizer could only put into the channels or
# the edge rows, so that several stood back to back in one channel or the
# bit ran up to the edge rows and back. Here each bit gets one buffer in
# each channel that it crosses, at the height of its pins: an eastward chain
# from the source's own east edge and a westward chain across the source
# slice, each buffer driving its channel's tap and the next stretch of M6.
# The repeaters' nets are marked dont_touch, because repair would otherwise
# remove the repeaters and buffer the bus again in its own way. Repair may
# still size the repeaters.

source $::env(FLOORPLAN_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(CROSSBAR_BUFFER)]
if {$master eq "NULL"} {
    utl::error FLW 961 "crossbar_repeaters: no cell $::env(CROSSBAR_BUFFER)"
}
set width [$master getWidth]
set clearance [expr {round(0.6 * $dbu)}]
set column_offset [expr {round(3.0 * $dbu)}]
lassign $::floorplan(slice_size) slice_width slice_height

# Column of each channel's repeaters
# Channel k lies west of slice k. Channels 1 to 7 keep their repeaters 3 um
# east of the slice to their west, clear of the command registers' fences
# along that side and of the tap's fence at the east side. Channel 0 is the
# east end of the control strip, west of the fence of u_tap0, and channel 8
# the strip east of u_slice7.
set slice_x1 {}
foreach origin $::floorplan(slices) {
    lappend slice_x1 [expr {round(([lindex $origin 0] + $slice_width) * $dbu)}]
}
set tap0_x0 [expr {round([lindex $::floorplan(taps) 0 0] * $dbu)}]
set columns [list [expr {$tap0_x0 - $clearance - $width}]]
foreach x $slice_x1 {
    lappend columns [expr {$x + $column_offset}]
}

# Free sites of each channel
# Each repeater takes the free site nearest its pins' height in its channel,
# from the column to the tap's fence, and is locked there. Left to the
# legalizer, the crowded channels pushed some of them into the next channel
# or 50 um and more off their bit, which doubled the wire that the one
# before had to drive.
set core [$block getCoreArea]
set limits [list [expr {$tap0_x0 - $clearance}]]
foreach box $::floorplan(taps) {
    lappend limits [expr {round([lindex $box 0] * $dbu) - $clearance}]
}
set limits [lreplace $limits 1 1]
lappend limits [expr {[$core xMax] - $clearance}]
set channel_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set channel 0} {$channel <= 8} {incr channel} {
        set low [lindex $columns $channel]
        set high [lindex $limits $channel]
        if {$channel == 0} {
            set low [expr {$high - 12 * $width}]
        }
        if {[$box xMin] <= $low && [$box xMax] >= $high} {
            lassign [$row getOrigin] origin_x origin_y
            set site_width [[$row getSite] getWidth]
            set start [expr {$origin_x + (($low - $origin_x + $site_width - 1) / $site_width) * $site_width}]
            dict set channel_rows $channel [$box yMin] [list $start $high [$row getOrient]]
        }
    }
}
set fixed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Take the free site nearest a height in a channel
proc take_site {channel y} {
    upvar channel_rows channel_rows fixed fixed width width
    set rows [dict get $channel_rows $channel]
    set all [lsort -integer [dict keys $rows]]
    set nearest 0
    foreach row_y $all {
        if {$row_y > $y} {
            break
        }
        incr nearest
    }
    set heights {}
    for {set step 0} {$step < [llength $all]} {incr step} {
        foreach index [list [expr {$nearest - 1 - $step}] [expr {$nearest + $step}]] {
            if {$index >= 0 && $index < [llength $all]} {
                lappend heights [lindex $all $index]
            }
        }
        if {[llength $heights] >= 40} {
            break
        }
    }
    foreach row_y $heights {
        lassign [dict get $rows $row_y] x high orient
        set moved 1
        while {$moved} {
            set moved 0
            foreach span [expr {[dict exists $fixed $row_y] ? [dict get $fixed $row_y] : {}}] {
                lassign $span x0 x1
                if {$x < $x1 && $x + $width > $x0} {
                    set x $x1
                    set moved 1
                }
            }
        }
        if {$x + $width <= $high} {
            dict set channel_rows $channel $row_y [list [expr {$x + $width}] $high $orient]
            return [list $x $row_y $orient]
        }
    }
    utl::error FLW 965 "crossbar_repeaters: channel $channel has no free site left"
}

# Place one repeater
proc add_repeater {name channel y input} {
    upvar block block master master channel_rows channel_rows fixed fixed width width
    set inst [odb::dbInst_create $block $master $name]
    lassign [take_site $channel $y] site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus LOCKED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $output
    return $output
}

set count 0
for {set source 0} {$source < 8} {incr source} {
    set slice [$block findInst u_slice$source]
    foreach operand {a b} {
        for {set bit 0} {$bit < 128} {incr bit} {
            set pin [$slice findITerm "rd_${operand}_data\[$bit\]"]
            set net [$pin getNet]
            if {$net eq "NULL"} {
                utl::error FLW 962 "crossbar_repeaters: u_slice$source/rd_${operand}_data\[$bit\] is not connected"
            }
            lassign [$pin getAvgXY] found pin_x y

            # Sort the mux inputs by tap
            set loads [dict create]
            foreach iterm [$net getITerms] {
                if {$iterm eq $pin} {
                    continue
                }
                set name [[$iterm getInst] getName]
                if {![regexp {^u_tap([0-7])/} $name -> tap]} {
                    utl::error FLW 963 "crossbar_repeaters: [$net getName] drives $name, which is in no tap"
                }
                dict lappend loads $tap $iterm
            }
            if {[dict size $loads] != 8} {
                utl::error FLW 964 "crossbar_repeaters: [$net getName] reaches [dict size $loads] taps, not 8"
            }
            dict for {tap iterms} $loads {
                foreach iterm $iterms {
                    $iterm disconnect
                }
            }

            # Chain east from channel source+1 to channel 7
            set stem "xbar_${operand}${source}_${bit}"
            set input $net
            for {set channel [expr {$source + 1}]} {$channel <= 7} {incr channel} {
                set input [add_repeater ${stem}_east$channel $channel $y $input]
                foreach iterm [dict get $loads $channel] {
                    $iterm connect $input
                }
                incr count
            }

            # Chain west from channel source+1, each repeater driving the
            # tap of the next channel west
            set input $net
            for {set channel [expr {$source + 1}]} {$channel >= 1} {incr channel -1} {
                set input [add_repeater ${stem}_west$channel $channel $y $input]
                foreach iterm [dict get $loads [expr {$channel - 1}]] {
                    $iterm connect $input
                }
                incr count
            }

            # Keep repair off the finished chains
            $net setDoNotTouch 1
            foreach iterm [$net getITerms] {
                set repeater [$iterm getInst]
                if {$repeater eq $slice} {
                    continue
                }
                while {1} {
                    set output [[$repeater findITerm Y] getNet]
                    $output setDoNotTouch 1
                    set next NULL
                    foreach load [$output getITerms] {
                        set other [$load getInst]
                        if {$other ne $repeater && [string match ${stem}_* [$other getName]]} {
                            set next $other
                        }
                    }
                    if {$next eq "NULL"} {
                        break
                    }
                    set repeater $next
                }
            }
        }
    }
}
global_connect
puts "crossbar_repeaters: $count $::env(CROSSBAR_BUFFER) repeaters on 2048 read-data bits"
