# Port buffers in the edge rows

source $::env(FLOORPLAN_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Make a region over one band of edge rows
proc edge_group {name box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    return [odb::dbGroup_create $region $name]
}
set north [edge_group north_rows $::floorplan(north_rows)]
set south [edge_group south_rows $::floorplan(south_rows)]

# Find each port's own buffer
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        return NULL
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        return NULL
    }
    return $buffer
}

# Put the data ports' buffers into the edge rows
# The handshakes at the west ends stay free in the control strip. Every port
# buffer is marked dont_touch until global placement is done, because the
# flow removes all other buffers ahead of timing-driven placement.
set counts [dict create north 0 south 0 west 0 missing 0]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set buffer [port_buffer $bterm]
    if {[string match fill_data* $name]} {
        set group $north
        set edge north
    } elseif {[string match opa_data* $name] || [string match opb_data* $name]} {
        set group $south
        set edge south
    } else {
        set group NULL
        set edge west
    }
    if {$buffer eq "NULL"} {
        if {$edge ne "west"} {
            puts "port_buffers: $name has no buffer of its own"
            dict incr counts missing
        }
        continue
    }
    if {$group ne "NULL"} {
        $group addInst $buffer
    }
    $buffer setDoNotTouch 1
    dict incr counts $edge
}
if {[dict get $counts missing]} {
    utl::error FLW 951 "port_buffers: [dict get $counts missing] data ports have no buffer"
}
puts "port_buffers: [dict get $counts north] buffers in the north rows, [dict get $counts south] in the south rows,\
    [dict get $counts west] more held for placement"
