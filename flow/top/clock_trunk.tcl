# Clock trunk of the top

# The core clock runs from its west pin to channel 4 and from there, in
# equal steps, to one tap buffer in every channel: two hops to channels 2
# and 6, one hop to channels 1, 3, 5 and 7, and one more to channels 0, 2,
# 4 and 6. The tap of a pair's own channel gets a buffer in place of that
# last hop. Each tap drives its slice's clock pin and the registers of its
# channel, and the tree builder builds only those tap nets and the gated
# nets below them, balancing the registers against the slice's insertion.

source $::env(FLOORPLAN_DIR)/geometry.tcl
source $::env(FLOW_TOP_DIR)/channel_sites.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
if {$master eq "NULL"} {
    utl::error FLW 971 "clock_trunk: no cell $::env(CLOCK_TRUNK_BUFFER)"
}
lassign $::floorplan(slice_size) slice_width slice_height
lassign [lindex $::floorplan(slices) 0] first_x slice_y0
set trunk_y [expr {$slice_y0 + $slice_height / 2}]

# Centre of each channel
# Channel k lies west of slice k, and channel 0 is the tap's part of the
# control strip.
set slice_x0 {}
foreach origin $::floorplan(slices) {
    lappend slice_x0 [lindex $origin 0]
}
set tap0 [lindex $::floorplan(taps) 0]
set centres [list [expr {([lindex $tap0 0] + [lindex $tap0 2]) / 2}]]
for {set channel 1} {$channel < 8} {incr channel} {
    set east [lindex $slice_x0 $channel]
    lappend centres [expr {$east - ($east - [lindex $slice_x0 [expr {$channel - 1}]] - $slice_width) / 2}]
}

# Spans taken in each row
# Each clock buffer takes the free site nearest its place and is fixed
# there. Left to the legalizer, crowded rows pushed trunk buffers 100 um
# off the trunk, and the slices' clock pins spread over 133 ps.
set ::clock_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::clock_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set ::clock_taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend ::clock_taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Place a cell on the free site nearest a point, and fix it
proc place_clock_cell {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $::clock_rows {
        lassign $row row_y row_x0 row_x1 orient site
        set distance [expr {abs($row_y - $y)}]
        if {$x < $row_x0 || $x > $row_x1 || ($best ne "" && $distance >= [lindex $best 0])} {
            continue
        }
        set spans [expr {[dict exists $::clock_taken $row_y] ? [dict get $::clock_taken $row_y] : {}}]
        foreach direction {1 -1} {
            set candidate [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
            for {set step 0} {$step < 200} {incr step} {
                set free [expr {$candidate >= $row_x0 && $candidate + $width <= $row_x1}]
                foreach span $spans {
                    lassign $span x0 x1
                    if {$candidate < $x1 && $candidate + $width > $x0} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set cost [expr {$distance + abs($candidate - $x)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $candidate $row_y $orient]
                    }
                    break
                }
                incr candidate [expr {$direction * $site}]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 973 "clock_trunk: no free site near [$inst getName]"
    }
    lassign $best cost site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    dict lappend ::clock_taken $site_y [list $site_x [expr {$site_x + $width}]]
}

# Add one buffer of the trunk
proc trunk_buffer {name x y input} {
    upvar block block master master dbu dbu trunk trunk
    set inst [odb::dbInst_create $block $master $name]
    place_clock_cell $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend trunk $inst
    return $output
}

proc hop {name channel input} {
    upvar block block master master dbu dbu centres centres trunk_y trunk_y trunk trunk
    return [trunk_buffer $name [lindex $centres $channel] $trunk_y $input]
}

# Take the clock sinks off the port net
set port [$block findBTerm core_clk]
set clock_net [$port getNet]
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        if {![regexp {^u_slice([0-7])$} [$inst getName] -> channel]} {
            utl::error FLW 972 "clock_trunk: [$inst getName] is a block but no slice"
        }
    } else {
        lassign [$iterm getAvgXY] found x y
        set channel [expr {min([channel_at [expr {double($x) / $dbu}] $slice_x0], 7)}]
    }
    dict lappend sinks $channel $iterm
    $iterm disconnect
}

# Run the trunk to channel 4
set trunk {}
set pin [$port getBBox]
set input [trunk_buffer clock_trunk_in [expr {double([$pin xMax]) / $dbu + 2.0}] [expr {double([$pin yMin]) / $dbu}] $clock_net]
foreach channel {1 2 3} {
    set input [hop clock_trunk_c$channel $channel $input]
}
set root [hop clock_trunk_root 4 $input]

# Split in two, four and eight
set west [hop clock_trunk_west 2 [hop clock_trunk_w3 3 $root]]
set east [hop clock_trunk_east 6 [hop clock_trunk_e5 5 $root]]
set pairs [dict create \
    1 [hop clock_trunk_pair1 1 $west] 3 [hop clock_trunk_pair3 3 $west] \
    5 [hop clock_trunk_pair5 5 $east] 7 [hop clock_trunk_pair7 7 $east]]

# Drive each channel's tap
# The tap west of a pair's channel gets its clock across one slice, and the
# tap in the pair's own channel through one more buffer in its place. A tap
# drives its slice's clock pin and two leaf buffers, one for the channel's
# free registers and one for its clock gates, each through the tree
# builder's leaf tree. clock_balance.tcl later puts delay ahead of each leaf
# buffer, each clock gate and each slice, so that all their registers see
# the clock at one time.
set tap_nets {}
dict for {channel pair} $pairs {
    set far [hop clock_tap[expr {$channel - 1}] [expr {$channel - 1}] $pair]
    set near [hop clock_tap$channel $channel [hop clock_trunk_match$channel $channel $pair]]
    foreach {tap net} [list [expr {$channel - 1}] $far $channel $near] {
        set leaf [hop clock_leaf$tap $tap $net]
        set gates [hop clock_gates$tap $tap $net]
        if {[dict exists $sinks $tap]} {
            foreach iterm [dict get $sinks $tap] {
                set sink [[$iterm getInst] getMaster]
                if {[$sink isBlock]} {
                    $iterm connect $net
                } elseif {[string match ICG* [$sink getName]]} {
                    $iterm connect $gates
                } else {
                    $iterm connect $leaf
                }
            }
        }
        lappend tap_nets [$leaf getName] [$gates getName]
    }
}

# Keep repair off the trunk
foreach inst $trunk {
    $inst setDoNotTouch 1
    set output [[$inst findITerm Y] getNet]
    if {[$output getName] ni $tap_nets} {
        $output setDoNotTouch 1
    }
}

# Give the tree builder the tap nets and the gated nets below them
set gated {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated [$net getName]
        }
    }
}
# Build the gated nets' trees first, so that the taps' trees are balanced
# against the time behind each gate. Built in one call, the gated branches
# came 220 ps after the slices' registers.
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated
set apb [[$block findBTerm apb_clk] getNet]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [concat $tap_nets [$apb getName]]]]
puts "clock_trunk: 8 taps in channels 0 to 7, [llength $gated] gated nets and apb_clk for the tree builder"
dict for {channel iterms} $sinks {
    puts "clock_trunk: tap $channel drives [llength $iterms] clock pins"
}
