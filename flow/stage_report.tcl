# Stage report steps shared by the levels

# Count cells by kind, with their area
proc report_cells {stage} {
    set block [ord::get_db_block]
    set kinds {logic buffers clock flops clock_gates taps macros}
    set counts [dict create]
    set area [dict create]
    foreach kind $kinds {
        dict set counts $kind 0
        dict set area $kind 0.0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP} || [$master isFiller]} {
            set kind taps
        } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
            set kind flops
        } elseif {[string match ICG* $name]} {
            set kind clock_gates
        } elseif {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
            set kind clock
        } elseif {[string match BUF* $name]} {
            set kind buffers
        } else {
            set kind logic
        }
        dict incr counts $kind
        dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    puts "\nCells at $stage"
    set total 0
    foreach kind $kinds {
        puts [format "  %-12s %7d  %10.1f um2" $kind [dict get $counts $kind] \
            [expr {[dict get $area $kind] / $dbu / $dbu}]]
        if {$kind ni {taps macros}} {
            incr total [dict get $counts $kind]
        }
    }
    puts "  placed standard cells without taps and fill: $total"
    report_design_area
}

# Report the worst and total slack at each corner
proc report_corners {} {
    foreach corner {slow fast} {
        puts "\nCorner $corner"
        puts [format "  setup worst %.1f ps, total %.1f ps" \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
        puts [format "  hold worst %.1f ps, total %.1f ps" \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
