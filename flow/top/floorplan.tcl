# smf_top slices, pins and regions

source $::env(FLOORPLAN_DIR)/geometry.tcl

# Apply the router's own settings, which every later stage reads from the database
source $::env(ROUTER_SETTINGS)

set block [ord::get_db_block]
lassign $::floorplan(die) die_x0 die_y0 die_x1 die_y1

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan.tcl: no instance $name"
    }
    return $inst
}

# Snap a coordinate to a layer's tracks, across its preferred direction
proc on_track {value layer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set index [expr {round(($value * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

# Place the slices in one row, west to east
set slice_index 0
foreach origin $::floorplan(slices) {
    set name u_slice$slice_index
    set inst [find_instance $name]
    if {[[$inst getMaster] getName] ne "smf_slice"} {
        error "floorplan.tcl: $name is a [[$inst getMaster] getName], not a smf_slice"
    }
    place_macro -macro_name $name -location $origin -orientation R0 -exact
    $inst setPlacementStatus LOCKED
    incr slice_index
}
if {$slice_index != 8} {
    error "floorplan.tcl: expected 8 slices, placed $slice_index"
}

# Place a pin on the die edge and note it
# Each pin is snapped onto the edge, which place_pin would report.
set placed {}
suppress_message PPL 70
proc place_port {name layer x y} {
    upvar placed placed
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    dict set placed $name 1
}

# Find ports by name
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Spread a list of ports evenly over a stretch of one edge
proc spread_ports {names layer edge low high} {
    upvar placed placed
    upvar die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {($high - $low) / $count}]
    set used {}
    set position [expr {$low + $step / 2}]
    foreach name $names {
        set spot [on_track $position $layer]
        if {[dict exists $used $spot]} {
            error "floorplan.tcl: [llength $names] ports do not fit between $low and $high on $layer"
        }
        dict set used $spot 1
        switch $edge {
            west { place_port $name $layer $die_x0 $spot }
            north { place_port $name $layer $spot $die_y1 }
            south { place_port $name $layer $spot $die_y0 }
        }
        set position [expr {$position + $step}]
    }
}

# Put data pins right above or below the slice pin that they feed
proc align_chunk {bus chunk slice_pin edge} {
    upvar placed placed
    upvar die_y0 die_y0 die_y1 die_y1
    set inst [find_instance u_slice$chunk]
    set used {}
    for {set bit 0} {$bit < 128} {incr bit} {
        set iterm [$inst findITerm "$slice_pin\[$bit\]"]
        if {$iterm eq "NULL"} {
            error "floorplan.tcl: u_slice$chunk has no pin $slice_pin\[$bit\]"
        }
        set box [$iterm getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
        set x [on_track $centre M7]
        if {[dict exists $used $x]} {
            error "floorplan.tcl: $bus chunk $chunk has two pins on the M7 track at $x"
        }
        dict set used $x 1
        set y [expr {$edge eq "north" ? $die_y1 : $die_y0}]
        place_port "$bus\[[expr {128 * $chunk + $bit}]\]" M7 $x $y
    }
}

# Place the fill data on the north edge, chunk s above slice s
for {set chunk 0} {$chunk < 8} {incr chunk} {
    align_chunk fill_data $chunk fill_data north
}

# Place the operand data on the south edge, chunk s below slice s
for {set chunk 0} {$chunk < 8} {incr chunk} {
    align_chunk opa_data $chunk opa_data south
    align_chunk opb_data $chunk opb_data south
}

# Place the fill handshake over channel 4, above the fill port
lassign $::floorplan(fill_pins) low high
spread_ports [ports_matching {fill_valid fill_row* fill_mask* fill_barrier* fill_ready}] M7 north $low $high

# Place the operand handshakes at the west end of the south edge
lassign $::floorplan(south_west_end) low high
spread_ports [ports_matching {opa_valid opa_last opa_credit opb_valid opb_last opb_credit opa_ready opb_ready}] M7 south $low $high

# Place the control ports on the west edge, by interface
set west_patterns {
    test {scan_en test_mode scan_in* scan_out*}
    descriptor {desc_*}
    barrier {bar_phase*}
    core {core_clk core_rst_n}
    apb {apb_*}
}
foreach band $::floorplan(west_bands) {
    lassign $band interface low high
    spread_ports [ports_matching [dict get $west_patterns $interface]] M4 west $low $high
}
unsuppress_message PPL 70

# Check that every port has its place
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed $name]} {
        error "floorplan.tcl: port $name has no edge"
    }
}
puts "floorplan.tcl: placed 8 slices and [dict size $placed] pins"

# Fence a group of instances into a box
proc fence {name box patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} {
            continue
        }
        set inst_name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "floorplan.tcl: region $name has no instances of $patterns"
    }
    puts "floorplan.tcl: region $name holds $members instances"
}

# Keep each crossbar tap in the channel west of its slice
set tap_index 0
foreach box $::floorplan(taps) {
    fence tap$tap_index $box [list u_tap$tap_index/* u_tap$tap_index.*]
    incr tap_index
}

# Keep the crossbar source registers beside the read pins
foreach entry $::floorplan(sources) {
    lassign $entry channel x0 y0 x1 y1
    set members {}
    switch $channel {
        6 { set indices {5 6 7} }
        7 { set indices {} }
        default { set indices [expr {$channel - 1}] }
    }
    foreach index $indices {
        lappend members u_xbar_source$index/* u_xbar_source$index.*
    }
    lappend members "u_reset?channel_reset_n*\\\[$channel*"
    if {$channel == 7} {
        lappend members u_xbar_copy6/* u_xbar_copy6.* u_xbar_copy7/* u_xbar_copy7.*
    }
    fence source$channel [list $x0 $y0 $x1 $y1] $members
}

# Keep the broadcast registers in channel 3 and the fill port in channel 4
fence broadcast $::floorplan(broadcast) {u_walker?u_issue_??step_* u_port_??pop_* u_reset?u_core_sync*}
fence fill_command $::floorplan(fill_command) {u_fill/* u_fill.* u_reset?fill_reset_n*}

# Keep the control units in the control strip, after the fences above
# have taken their registers in the channels
set control {}
foreach unit {u_apb u_regs u_desc u_barriers u_walker u_port_a u_port_b u_fill_mirror u_reset} {
    lappend control $unit/* $unit.*
}
fence control $::floorplan(control) $control
