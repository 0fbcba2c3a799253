# Threshold-voltage ECO on the routed top
#
# Flat timing across both levels sees the slices' registers clocked about
# 9 ps later on the mean than the top on the slices' timing views does, and
# the port budgets and the port-register skew count from that mean. Without
# this stage, two groups of the top's registers fall outside their limits
# while the top alone meets them (on the layout of 6d0b1fd):
# - the crossbar copies in channel 7 lay up to 53 ps before the flat mean
#   against 47.2 ps (5% of the period): each of their four clock gates
#   stands behind a chain of BUFx2 delay buffers from the tree's balance,
#   and this stage takes some of each chain to the RVT flavour, which is
#   slower on the same footprint;
# - the descriptor decode's input paths missed setup by up to 9.3 ps: this
#   stage takes cells of their worst paths to the SLVT flavour, one at a
#   time, while the hold slack of every register that each cell feeds keeps
#   the stage's floor.
# A flavour swap keeps each cell's footprint and pins, so no wire moves and
# the routed database stays clean. The kit's RVT and SLVT abstracts are read
# into the database and their Liberty comes with each corner's list.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
foreach lef $::env(VT_ECO_LEFS) {
    read_lef $lef
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VT_ECO_SPEF)
}

# Read the constraints on these parasitics, with the tree built
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC_PATH)
    set_propagated_clock [all_clocks]
}
read_constraints
report_worst_slack -max
report_worst_slack -min

# Clock pins of the registers behind one clock gate
proc gate_registers {gate} {
    set pins {}
    set frontier [list [[$gate findITerm GCLK] getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            } else {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

proc arrival_range {pins} {
    set low ""
    set sum 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        if {$low eq "" || $arrival < $low} {
            set low $arrival
        }
    }
    return [format "earliest %.1f ps, mean %.1f ps" $low [expr {$sum / [llength $pins]}]]
}

# Slow the delay chains ahead of the named clock gates
# VT_ECO_CLOCK_DELAYS lists a gate and the number of its chain's buffers,
# counted from the chain's start, that become RVT.
set rvt_buffer [$db findMaster BUFx2_ASAP7_75t_R]
if {$rvt_buffer eq "NULL"} {
    error "vt_eco: no RVT buffer in the database"
}
set swapped {}
foreach {gate_name count} $::env(VT_ECO_CLOCK_DELAYS) {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "vt_eco: no clock gate $gate_name"
    }
    set registers [gate_registers $gate]
    set before [arrival_range $registers]
    set chain [string map {/ _} $gate_name]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [$block findInst clock_delay_${chain}_$index]
        if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne "BUFx2_ASAP7_75t_L"} {
            error "vt_eco: the delay chain of $gate_name has no LVT buffer $index"
        }
        set held [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        $buffer swapMaster $rvt_buffer
        $buffer setDoNotTouch $held
        lappend swapped $buffer
    }
    puts "vt_eco: $count of the delay buffers ahead of $gate_name become RVT: [llength $registers] registers from $before to [arrival_range $registers] at the slow corner"
}

# Time the ports again from the registers' new mean arrival
read_constraints

# Take cells of the input paths below the margin to SLVT
# The margin covers the difference between the top on its slices' views and
# flat timing across both levels. A cell is taken where it gains its path's
# register the most setup slack while every register in its fan-out keeps
# the hold floor or its hold slack before, whichever is lower.
proc slvt_master {master} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
        return NULL
    }
    return [[ord::get_db] findMaster $twin]
}
proc fanout_hold {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
            set slack [get_property $end slack_min]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}
proc input_endpoints {margin} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        set start [get_property $path_end startpoint]
        if {[llength [get_ports -quiet [get_full_name $start]]] == 0} {
            continue
        }
        set end [get_full_name [get_property $path_end endpoint]]
        if {[llength [get_pins -quiet $end]]} {
            lappend ends $end
        }
    }
    return [lsort -unique $ends]
}
proc best_swap {endpoint floor} {
    set pin [get_pins $endpoint]
    set setup [get_property $pin slack_max]
    set best {}
    set best_setup [expr {$setup + 0.5}]
    foreach point [get_property [find_timing_paths -path_delay max -to $pin] points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} {
            continue
        }
        set inst [sta::sta_to_db_inst [$point_pin instance]]
        set original [$inst getMaster]
        set twin [slvt_master $original]
        if {$twin eq "NULL" || [$inst isDoNotTouch] || [llength [get_ports -quiet -of_objects [get_nets -of_objects $point_pin]]]} {
            continue
        }
        # Input buffers feed many registers of other ports: left alone.
        if {[regexp {^input[0-9]+$} [$inst getName]]} {
            continue
        }
        set hold_before [fanout_hold $inst]
        $inst swapMaster $twin
        set new_setup [get_property $pin slack_max]
        set hold_after [fanout_hold $inst]
        $inst swapMaster $original
        if {$new_setup > $best_setup && $hold_after >= min($floor, $hold_before)} {
            set best [list $inst $twin $new_setup $hold_after]
            set best_setup $new_setup
        }
    }
    return $best
}
set margin $::env(VT_ECO_PORT_MARGIN)
set floor $::env(VT_ECO_HOLD_FLOOR)
set taken 0
foreach endpoint [input_endpoints $margin] {
    for {set step 0} {$step < 12 && [get_property [get_pins $endpoint] slack_max] < $margin} {incr step} {
        set best [best_swap $endpoint $floor]
        if {![llength $best]} {
            break
        }
        lassign $best inst twin setup hold
        puts [format "vt_eco: %s from %s to %s, setup %.1f ps at %s, hold %.1f ps in its fan-out" \
            [$inst getName] [[$inst getMaster] getName] [$twin getName] $setup $endpoint $hold]
        $inst swapMaster $twin
        incr taken
    }
    puts [format "vt_eco: %s ends with setup %.1f ps and hold %.1f ps" $endpoint \
        [get_property [get_pins $endpoint] slack_max] [get_property [get_pins $endpoint] slack_min]]
}
puts "vt_eco: [llength $swapped] clock buffers to RVT, $taken cells to SLVT"
report_worst_slack -max
report_worst_slack -min

# Fill the free sites again
# Fill placement takes each gap's flavour from its neighbours, so that no
# narrow strip of another flavour's implant stands beside a swapped cell.
remove_fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_vt.odb
