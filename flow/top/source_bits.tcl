# Crossbar source register bits at their read pins

# Each data bit of a source register, and the inverter behind its flop, is
# placed in its column at the height of its slice's read pin, where the
# bit's repeater chain starts. The flop is fixed there, and the inverter
# stays free to be sized. Global placement spread them over the column,
# up to 100 um from the chain, so that a weak flop drove a long wire before
# the first repeater. This runs before the scan chains are stitched, which
# go by location.

source $::env(FLOW_TOP_DIR)/channel_sites.tcl
set block [ord::get_db_block]

# Spans taken in each row
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Fix a cell at a place and note its span
proc fix_at {inst x y orient} {
    upvar taken taken
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}

set moved 0
set column_rows [dict create]
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_xbar_(?:source|copy)([0-7])/([ab])_data(\[\d+\])} $plain -> index operand bit]} {
        continue
    }
    set group [$inst getGroup]
    if {$group eq "NULL"} {
        utl::error FLW 968 "source_bits: [$inst getName] is in no region"
    }

    # Rows of the register's column
    set region [[$group getRegion] getName]
    if {![dict exists $column_rows $region]} {
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]
                && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
                lappend rows [list [$row_box yMin] [$box xMin] [$box xMax] [$row getOrient]]
            }
        }
        dict set column_rows $region $rows
    }

    # Take the inverter that the flop drives within its register
    set output [$inst findITerm QN]
    set inverter NULL
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
            set other [$load getInst]
            if {$other ne $inst && [string match INV* [[$other getMaster] getName]]
                && [string match [lindex [split [$inst getName] /] 0]/* [$other getName]]} {
                set inverter $other
            }
        }
    }
    set width [[$inst getMaster] getWidth]
    if {$inverter ne "NULL"} {
        incr width [[$inverter getMaster] getWidth]
    }

    # Take the free row nearest the read pin
    lassign [[[$block findInst u_slice$index] findITerm "rd_${operand}_data$bit"] getAvgXY] found x y
    set best ""
    foreach row [dict get $column_rows $region] {
        lassign $row row_y x0 x1 orient
        if {$best ne "" && abs($row_y - $y) >= abs([lindex $best 0] - $y)} {
            continue
        }
        set x0 [first_free_x [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] $x0 $width]
        if {$x1 - $x0 >= $width} {
            set best [list $row_y $x0 $orient]
        }
    }
    if {$best eq ""} {
        utl::error FLW 967 "source_bits: no row left for [$inst getName] in $region"
    }
    lassign $best row_y x0 orient
    fix_at $inst $x0 $row_y $orient
    if {$inverter ne "NULL"} {
        fix_at $inverter [expr {$x0 + [[$inst getMaster] getWidth]}] $row_y $orient
        $inverter setPlacementStatus PLACED
    }
    incr moved
}
puts "source_bits: $moved source register bits at their read pins' height"
