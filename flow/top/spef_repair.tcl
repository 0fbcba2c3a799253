# Timing repair on extracted parasitics

# The router's own extraction put the same resistance and capacitance on
# each net as OpenROAD's, but spread so that the crossbar's hops read up to
# 23 ps faster, and its repair left setup misses of up to 40 ps and hold
# misses of 11 ps that sign-off found. This round repairs limits, setup and
# hold on the parasitics of extract.tcl, with the other cells locked, and
# routes the nets of the new and resized cells again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPAIR_SPEF)
}

# Read the constraints again on these parasitics
# The ports' delays count from the register at the mean clock arrival,
# which the stage's saved constraints had fixed on an earlier layout: the
# fill port's hold then read 11 ps better here than at sign-off.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_PATH)
set_propagated_clock [all_clocks]

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Free the fixed signal cells for sizing
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Repair on the extracted parasitics
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Repair limits on every net, the chains' included
# A chain's last hop into an end tap broke the slew limit by 9 ps. Repair
# adds a buffer on such a hop and keeps the chain's repeaters.
set chains {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        lappend chains $net
        $net setDoNotTouch 0
    }
}
repair_design -slew_margin $::env(SPEF_SLEW_MARGIN) -cap_margin 10
foreach net $chains {
    if {[llength [$net getITerms]]} {
        $net setDoNotTouch 1
    }
}
set limits_only [expr {[info exists ::env(SPEF_LIMITS_ONLY)] && $::env(SPEF_LIMITS_ONLY)}]
source $::env(FLOW_TOP_DIR)/unbuffer_holds.tcl
set ::unbuffered_nets {}
if {!$limits_only} {
    unbuffer_hold_paths $::env(SPEF_SETUP_MARGIN) $::env(SPEF_HOLD_MARGIN) 1 \
        [flat_port_offset $::env(SLICE_INSERTION)]
    repair_timing -setup -setup_margin $::env(SPEF_SETUP_MARGIN) -skip_last_gasp
}

# Let hold repair pad scan links that hang on a chain's net
# The stitch can take a flop whose output is a chained net, and its link
# to the next scan input then held hold at -0.9 ps out of repair's reach.
# Repair buffers the failing load alone, so the chain keeps its wire.
set held {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend held $net
            $net setDoNotTouch 0
            break
        }
    }
}

# Keep hold buffers off the taps' D nets
source $::env(FLOW_TOP_DIR)/tap_nets.tcl
hold_tap_nets
if {!$limits_only} {
    repair_timing -hold -hold_margin $::env(SPEF_HOLD_MARGIN)
} else {
    # Take hold buffers off once more, after the last hold repair
    # Each round's hold repair put new buffers on some of the paths that
    # its unbuffering had freed (a descriptor input had five again), so the
    # limits round, which adds no hold buffer, takes one a path off too.
    unbuffer_hold_paths $::env(SPEF_SETUP_MARGIN) $::env(SPEF_HOLD_MARGIN) 1 \
        [flat_port_offset $::env(SLICE_INSERTION)]
}
foreach net $held {
    $net setDoNotTouch 1
}
release_tap_nets

# Legalize the new and resized cells alone
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 0] eq [list [[$inst getMaster] getName]]} {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
global_connect
puts "spef_repair: [llength $changed] cells added or resized"

# Route their nets again
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
}
lappend nets {*}[unbuffered_nets]
foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

source [file join $::env(FLOW_TOP_DIR) .. route_clean.tcl]
route_until_clean $::env(REPORTS_DIR)/spef_repair_drc.rpt spef_repair
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_2_route.odb
