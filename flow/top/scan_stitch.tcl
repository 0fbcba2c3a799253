# Scan chains of the top's own flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {6 * $dbu}]
set chains {8 core_clk 9 apb_clk}
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
source [file join $::env(FLOW_TOP_DIR) .. scan_chain.tcl]

# Trace a clock pin back to its port through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Collect the scan flops by clock
set members [dict create core_clk {} apb_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        utl::error FLW 961 "scan: [$inst getName] is not placed"
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $members $clock]} {
        utl::error FLW 962 "scan: [$inst getName] is clocked from '$clock', not core_clk or apb_clk"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend members $clock [list $inst $x $y]
}

# Order flops along a snake
# Columns of 6 um are walked south to north and back, west to east over the
# southern half of the strip and east to west over the northern half, which
# follows the channels and brings each chain back to its scan_out port on
# the west edge. A chain that ended at u_tap7 missed the scan_out budget by
# 1.6 ns.
proc snake {flops column_width middle} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set half [expr {$y >= $middle}]
        set column [expr {$half ? -($x / $column_width) : $x / $column_width}]
        set along [expr {$column % 2 ? -$y : $y}]
        if {$half} {
            set along [expr {-$along}]
        }
        lappend keyed [list $half $column $along [$inst getName] $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $keyed]]]]
    return [lmap entry $sorted {lindex $entry 4}]
}

# Add a port buffer by the port
proc buffer_at {bterm master name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

# Stitch each chain
foreach {chain clock} $chains {
    set core [$block getCoreArea]
    set ordered [snake [dict get $members $clock] $column_width [expr {([$core yMin] + [$core yMax]) / 2}]]
    if {![llength $ordered]} {
        utl::error FLW 963 "scan: chain $chain has no $clock flops"
    }

    # Keep a synchronizer's first stage off the end
    set ordered [end_chain_off $ordered {*_sync[./]first*} $chain]

    # Buffer scan_in and drive the first flop
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    if {$input_port eq "NULL" || $output_port eq "NULL"} {
        utl::error FLW 965 "scan: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
    }
    set input_net [port_net $block "scan_in\[$chain\]"]
    if {[llength [$input_net getITerms]]} {
        utl::error FLW 966 "scan: scan_in\[$chain\] already has loads"
    }
    set buffer [buffer_at $input_port $port_buffer "scan_in${chain}_buffer"]
    [$buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block "scan_in${chain}_buffered"]
    [$buffer findITerm Y] connect $previous

    # Join the flops
    lassign [join_chain $block $ordered $previous] previous wire

    # Cut scan_out from its tie-off and drive it through a buffer
    set tied [$output_port getNet]
    if {$tied ne "NULL"} {
        $output_port disconnect
        drop_unloaded $tied
    }
    set buffer [buffer_at $output_port $port_buffer "scan_out${chain}_buffer"]
    [$buffer findITerm A] connect $previous
    set output_net [odb::dbNet_create $block "scan_out${chain}_buffered"]
    [$buffer findITerm Y] connect $output_net
    $output_port connect $output_net
    puts [format "scan: chain %d on %s, %d flops, %.0f um between neighbours, ends on %s" $chain $clock \
        [llength $ordered] [expr {double($wire) / $dbu}] [[lindex $ordered end] getName]]
}

# Tie the new port buffers to the supplies
global_connect

# Follow a net through buffers and inverters to its loads, with the number
# of inversions on the way
proc loads_of {net {inversions 0} {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 64} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port:[$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            set step [expr {[string match BUF* $master] ? 0 : 1}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[loads_of [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend found [list [$inst getName]/[[$iterm getMTerm] getName] $inversions]
        }
    }
    return $found
}

# Check chains 0 to 7 through the slices
# The RTL joins them; a chain that is cut or inverted here stops the flow.
proc expect_link {from_net target} {
    foreach load [loads_of $from_net] {
        lassign $load name inversions
        if {$name eq $target && $inversions % 2 == 0} {
            return
        }
    }
    utl::error FLW 967 "scan: $target is not driven, uninverted, from [$from_net getName]"
}
for {set chain 0} {$chain < 8} {incr chain} {
    set slice [$block findInst u_slice$chain]
    expect_link [[$block findBTerm "scan_in\[$chain\]"] getNet] "u_slice$chain/scan_in\[0\]"
    for {set segment 0} {$segment < 3} {incr segment} {
        expect_link [[$slice findITerm "scan_out\[$segment\]"] getNet] "u_slice$chain/scan_in\[[expr {$segment + 1}]\]"
    }
    expect_link [[$slice findITerm "scan_out\[3\]"] getNet] "port:scan_out\[$chain\]"
}
puts "scan: chains 0 to 7 run through the four chains of their slices"
