# Repeater chains along the strip

# Nets that run along the strip, the crossbar into and out of its source
# registers and the commands that the middle channel broadcasts to every
# slice, get one repeater for each channel that they cross, at the height of
# their slice pins. Left to repair, the buses got weak buffers every 60 um
# or so, which the legalizer could only put into the channels or the edge
# rows, so that several stood back to back in one channel or a bit ran up to
# the edge rows and back. A chain's nets are marked dont_touch so that
# repair keeps the chain, which it would otherwise remove and buffer again
# in its own way. Its repeaters stay free to be sized.

source $::env(FLOORPLAN_DIR)/geometry.tcl
source $::env(FLOW_TOP_DIR)/channel_sites.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(CROSSBAR_BUFFER)]
if {$master eq "NULL"} {
    utl::error FLW 961 "channel_chains: no cell $::env(CROSSBAR_BUFFER)"
}
set width [$master getWidth]
set clearance [expr {round(0.6 * $dbu)}]
set gap [expr {round($::floorplan(repeater_gap) * $dbu)}]
lassign $::floorplan(slice_size) slice_width slice_height

# Channel edges
# Channel k lies west of slice k, channel 0 is the east end of the control
# strip and channel 8 the strip east of u_slice7. Repeaters take the part of
# a channel east of its register column, the tap's fence included, which
# its tap fills to about a third. Channel 0 keeps them west of u_tap0.
set slice_x0 {}
set slice_x1 {}
foreach origin $::floorplan(slices) {
    lappend slice_x0 [expr {round([lindex $origin 0] * $dbu)}]
    lappend slice_x1 [expr {round(([lindex $origin 0] + $slice_width) * $dbu)}]
}
set tap0_x0 [expr {round([lindex $::floorplan(taps) 0 0] * $dbu)}]
set columns [list [expr {$tap0_x0 - $clearance - 12 * $width}]]
foreach entry $::floorplan(sources) {
    lappend columns [expr {round([lindex $entry 3] * $dbu) + $gap}]
}
lappend columns [expr {[lindex $slice_x1 end] + $clearance + $gap}]
set core [$block getCoreArea]
set limits [list [expr {$tap0_x0 - $clearance}]]
foreach x [lrange $slice_x0 1 end] {
    lappend limits [expr {$x - $clearance}]
}
lappend limits [expr {[$core xMax] - $clearance}]

# Free sites of each channel
set channel_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set channel 0} {$channel <= 8} {incr channel} {
        set low [lindex $columns $channel]
        set high [lindex $limits $channel]
        if {[$box xMin] <= $low && [$box xMax] >= $high} {
            lassign [$row getOrigin] origin_x origin_y
            set site_width [[$row getSite] getWidth]
            set start [expr {$origin_x + (($low - $origin_x + $site_width - 1) / $site_width) * $site_width}]
            dict set channel_rows $channel [$box yMin] [list $start $high [$row getOrient]]
        }
    }
}
set capacity [dict create]
dict for {channel rows} $channel_rows {
    set slots 0
    dict for {row_y entry} $rows {
        lassign $entry start high orient
        incr slots [expr {($high - $start) / $width}]
    }
    dict set capacity $channel $slots
}
set placed [dict create]
set fixed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Keep the command registers' fences free
# They stand in channel 4's repeater part, which would otherwise fill them.
foreach region [$block getRegions] {
    if {[$region getName] ni {broadcast fill_command}} {
        continue
    }
    foreach box [$region getBoundaries] {
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] >= [$box yMin] - [$row_box dy] && [$row_box yMin] < [$box yMax]} {
                dict lappend fixed [$row_box yMin] [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# Find the channel of a pin, a slice's by its edge
proc channel_of_iterm {iterm} {
    upvar slice_x0 slice_x0 slice_x1 slice_x1
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {[[$inst getMaster] isBlock] && [regexp {^u_slice([0-7])$} [$inst getName]  -> index]} {
        set middle [expr {([lindex $slice_x0 $index] + [lindex $slice_x1 $index]) / 2}]
        return [expr {$x < $middle ? $index : $index + 1}]
    }
    if {![$inst isPlaced]} {
        utl::error FLW 966 "channel_chains: [$inst getName] is not placed"
    }

    # Take the nearer channel for a cell in the edge rows above or below a
    # slice, not the one east of it: a gate under u_slice0 hung 230 um of
    # wire on the repeater of channel 2 (a slew of 400 ps)
    set channel [channel_at $x $slice_x0]
    set index [expr {$channel - 1}]
    if {$index >= 0 && $index < [llength $slice_x1] && $x < [lindex $slice_x1 $index]} {
        set middle [expr {([lindex $slice_x0 $index] + [lindex $slice_x1 $index]) / 2}]
        return [expr {$x < $middle ? $index : $channel}]
    }
    return $channel
}

# Take the free site nearest a height in a channel
# Each repeater is placed on a free site and fixed there, so that the
# legalizer moves the cells around it and not the repeater, which left to
# itself ended up to 50 um off its bit or in the next channel.
proc take_site {channel y} {
    upvar channel_rows channel_rows fixed fixed width width capacity capacity placed placed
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
        if {[llength $heights] >= 80 && $step >= 40 && ![info exists ::chain_far]} {
            break
        }
    }
    foreach row_y $heights {
        lassign [dict get $rows $row_y] x high orient
        set x [first_free_x [expr {[dict exists $fixed $row_y] ? [dict get $fixed $row_y] : {}}] $x $width]
        if {$x + $width <= $high} {
            dict set channel_rows $channel $row_y [list [expr {$x + $width}] $high $orient]
            dict incr placed $channel
            return [list $x $row_y $orient]
        }
    }
    if {![info exists ::chain_far]} {
        set ::chain_far 1
        set site [take_site $channel $y]
        unset ::chain_far
        return $site
    }
    utl::error FLW 965 "channel_chains: channel $channel has no free site left near y $y\
        ([dict get $placed $channel] placed, [dict get $capacity $channel] sites for repeaters)"
}

# Place one repeater driving a new net
proc add_repeater {name channel y input} {
    upvar block block master master channel_rows channel_rows fixed fixed width width made made \
        capacity capacity placed placed
    set inst [odb::dbInst_create $block $master $name]
    lassign [take_site $channel $y] site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $output
    lappend made $output
    return $output
}

# Chain one net from its driver's channel to its loads' channels
# Loads in the driver's channel stay on the net. A repeater in each channel
# from there drives the wire across the next slice, and the loads and the
# next repeater of the following channel hang on that wire.
proc chain_net {net stem y} {
    upvar block block master master channel_rows channel_rows fixed fixed width width \
        slice_x0 slice_x0 slice_x1 slice_x1 count count capacity capacity placed placed
    set driver NULL
    set loads [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            dict lappend loads [channel_of_iterm $iterm] $iterm
        }
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]]} {
        utl::error FLW 962 "channel_chains: [$net getName] has no single driving cell"
    }
    if {![dict size $loads]} {
        return
    }
    set home [channel_of_iterm $driver]
    dict for {channel iterms} $loads {
        if {$channel != $home} {
            foreach iterm $iterms {
                $iterm disconnect
            }
        }
    }
    set channels [lsort -integer [dict keys $loads]]
    set made {}
    foreach direction {1 -1} {
        set last [expr {$direction > 0 ? [lindex $channels end] : [lindex $channels 0]}]
        set input $net
        for {set channel $home} {($last - $channel) * $direction > 0} {incr channel $direction} {
            set side [expr {$direction > 0 ? "east" : "west"}]
            set input [add_repeater ${stem}_$side$channel $channel $y $input]
            incr count
            set next [expr {$channel + $direction}]
            if {[dict exists $loads $next]} {
                foreach iterm [dict get $loads $next] {
                    $iterm connect $input
                }
            }
        }
    }
    # A net whose loads all lie in its driver's channel got no repeater, and
    # stays free: the read data into the source register beside a slice's
    # pins is such a net, and hold repair needs it (-36 ps at FF when it
    # was held).
    if {![llength $made]} {
        return
    }
    foreach output [concat [list $net] $made] {
        if {[string match chain_long_* $stem] && ![feeds_repeater $output]} {
            continue
        }
        $output setDoNotTouch 1
    }
}

# Tell whether a net drives a repeater of a chain
# The last wire of a plain long net runs from the chain's height to loads
# that may lie across the channel or in the control strip (a slew of 407 ps
# into a gate 110 um below its repeater). Left free, repair can buffer it.
proc feeds_repeater {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match chain_* [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# Tell whether a plain net crosses two slices or more
# Trees of many loads, such as scan_en's, are left to repair, which
# buffers them by their loads; chained, one repeater drove up to 400 scan
# enables of a channel at a slew of 1.4 ns.
proc long_net {net} {
    upvar slice_x0 slice_x0 slice_x1 slice_x1
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 24} {
        return 0
    }
    set channels {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^(ICG|TIE)} [$master getName]]} {
            return 0
        }
        if {![[$iterm getInst] isPlaced] && ![$master isBlock]} {
            return 0
        }
        lappend channels [channel_of_iterm $iterm]
    }
    if {[llength $channels] < 2} {
        return 0
    }
    set channels [lsort -integer $channels]
    return [expr {[lindex $channels end] - [lindex $channels 0] >= 2}]
}

# Find the nets to chain
# Read data and its masks and valids leave the slices' east pins for the
# source registers, the source registers' outputs feed the taps, and the
# step, pop and fill commands feed the slices' west pins.
set count 0
set chained 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL}} {
        continue
    }
    set stem ""
    set height ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {[regexp {^u_slice([0-7])$} [$inst getName] -> index] && [string match rd_* $pin]} {
                set stem "raw$index"
                lassign [$iterm getAvgXY] found x height
            } elseif {[regexp {^u_xbar_(source|copy)([0-7])[/.]} [$inst getName] -> kind index]
                      && ![string match ICG* [[$inst getMaster] getName]]} {
                set stem "$kind$index"

                # Take the height of the read pin behind the register bit
                set plain [string map {\\ {}} [$inst getName]]
                if {[regexp {/([ab])_(data|mask|valid)(\[\d+\])?} $plain -> operand field bit]} {
                    set read [[$block findInst u_slice$index] findITerm "rd_${operand}_$field$bit"]
                    if {$read ne "NULL"} {
                        lassign [$read getAvgXY] found x height
                    }
                }
            }
        } elseif {[[$inst getMaster] isBlock] && [regexp {^(step_[ab]_|pop_[ab]_|fill_cmd_)} $pin]} {
            if {$stem eq ""} {
                set stem "command"
            }
            lassign [$iterm getAvgXY] found x height
        }
    }
    # Chain any other net that crosses two slices or more
    # Such nets run between the control strip and the middle channel: the
    # walker's next step, the landing record, the reset copies.
    if {$stem eq "" && [long_net $net]} {
        set stem long
    }
    if {$stem eq ""} {
        continue
    }
    if {$height eq ""} {
        # Take a source register's height from the read pin behind it
        lassign [[lindex [$net getITerms] 0] getAvgXY] found x height
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x height
            }
        }
    }
    regsub -all {[^A-Za-z0-9]} [$net getName] _ name
    chain_net $net chain_${stem}_$name [expr {round($height)}]
    incr chained
}
global_connect
puts "channel_chains: $count $::env(CROSSBAR_BUFFER) repeaters on $chained nets"
dict for {channel slots} $capacity {
    puts "channel_chains: channel $channel, [expr {[dict exists $placed $channel] ? [dict get $placed $channel] : 0}] repeaters in $slots sites"
}
