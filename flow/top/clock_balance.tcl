# Balance the channels and the slices

# The registers of every channel and those inside every slice must see the
# clock at one time, because the crossbar runs between channels and the
# commands and read data between channels and slices. The latest channel
# sets that time. Each channel's leaf buffer, and each slice's clock pin,
# then gets delay buffers ahead of it until its registers' mean arrival lies
# within half a buffer of it at the slow corner. A slice's registers see its
# clock pin's arrival plus its mean insertion.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set insertion $::env(SLICE_INSERTION)
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]

# Collect the register clock pins below a net
# Clock gates are passed through, unless the pins of one gate are asked for.
proc register_pins {net {through_gates 1}} {
    set pins {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $name] || ($through_gates && [string match ICG* $name])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            } else {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Put one delay buffer ahead of a clock input
proc add_delay {iterm name dx} {
    upvar block block delay_master delay_master dbu dbu
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $delay_master $name]
    lassign [$iterm getAvgXY] found x y
    place_clock_cell $buffer [expr {$x + round($dx * $dbu)}] $y
    set touched [$inst isDoNotTouch]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $inst setDoNotTouch $touched
    $net setDoNotTouch 1
    $buffer setDoNotTouch 1
    $output setDoNotTouch 1
}

# Measure each channel's free registers, each clock gate and each slice
if {![info exists balance_parasitics]} {
    set balance_parasitics -placement
}
estimate_parasitics $balance_parasitics
set groups {}
for {set channel 0} {$channel < 8} {incr channel} {
    set leaf [$block findInst clock_leaf$channel]
    set pins [register_pins [[$leaf findITerm Y] getNet] 0]
    set pins [lsearch -all -inline -not -glob $pins *ICG*]
    if {[llength $pins]} {
        lappend groups [list channel$channel [$leaf findITerm A] $pins 0.0 0.0]
    }
    foreach gate [register_pins [[[$block findInst clock_gates$channel] findITerm Y] getNet] 0] {
        set inst [$block findInst [file dirname $gate]]
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set pins [register_pins [[$inst findITerm GCLK] getNet]]
        if {[llength $pins]} {
            regsub -all {[^A-Za-z0-9]} [$inst getName] _ name
            lappend groups [list $name [$inst findITerm CLK] $pins 0.0 0.0]
        }
    }
    set slice [$block findInst u_slice$channel]
    lappend groups [list slice$channel [$slice findITerm clk] [list u_slice$channel/clk] $insertion -2.0]
}
set target 0.0
foreach group $groups {
    lassign $group name iterm pins offset dx
    set target [expr {max($target, [mean_arrival $pins] + $offset)}]
}

# Clock the end taps later
# u_tap0 and u_tap7 take sources six channels away. Their inputs from their
# own channel, the copies of u_tap7, leave hold repair a free net to pad.
set end_tap_delay $::env(END_TAP_CLOCK_DELAY)
proc group_target {name} {
    upvar target target end_tap_delay end_tap_delay
    if {[regexp {^u_tap[07]_} $name]} {
        return [expr {$target + $end_tap_delay}]
    }
    return $target
}

# Delay each group up to the latest
foreach group $groups {
    lassign $group name iterm pins offset dx
    set added 0
    set step 20.0
    for {set round 0} {$round < 4} {incr round} {
        set mean [expr {[mean_arrival $pins] + $offset}]
        if {$round == 0} {
            set first $mean
        } elseif {$added} {
            set step [expr {max(5.0, ($mean - $first) / $added)}]
        }
        set missing [expr {round(([group_target $name] - $mean) / $step)}]
        if {$missing <= 0} {
            break
        }
        for {set index 0} {$index < $missing} {incr index} {
            add_delay $iterm clock_delay_${name}_$added $dx
            incr added
        }
        if {$balance_parasitics eq "-global_routing"} {
            global_route -end_incremental
            global_route -start_incremental
        }
        estimate_parasitics $balance_parasitics
    }
    puts [format "clock_balance: %s, %d clock pins, mean arrival %.1f ps against %.1f, %d delay buffers" \
        $name [llength $pins] [expr {[mean_arrival $pins] + $offset}] [group_target $name] $added]
}
