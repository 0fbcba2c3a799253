# Join new cells to the regions they stand in

# Repair adds buffers that belong to no group. One placed inside a region's
# box joins that region's group, or the legalizer would move it out.
set block [ord::get_db_block]
set boxes {}
foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} {
        continue
    }
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
}
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach entry $boxes {
        lassign $entry x0 y0 x1 y1 group
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $group addInst $inst
            incr joined
            break
        }
    }
}
puts "join_regions: $joined cells joined the region they stand in"
