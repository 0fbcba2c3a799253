# Clock latency before the tree

# The slice's timing view holds its clock insertion twice. Its arcs count
# from the slice's clock pin, so they contain the insertion, and its clock
# tree paths give the insertion again, which ideal clocks take off: the late
# value at launch and the early value at capture. The tree builder balances
# the slices' clock pins against the top's registers by about the middle of
# the two, so give the top's own registers half the spread as early and late
# latency, so that paths out of the slices and into them are timed as the
# built tree will time them. The values are the slow view's, so the fast
# corner is taken a little pessimistically.
set view [open $::env(SLICE_LIB_SLOW)]
set text [read $view]
close $view
set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)}
foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $pattern] $text -> insertion($kind)]} {
        error "placement_latency.tcl: $::env(SLICE_LIB_SLOW) has no ${kind}_clock_tree_path"
    }
}
set half_spread [expr {($insertion(max) - $insertion(min)) / 2}]

set top_clock_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
        lappend top_clock_pins $pin
    }
}
set_clock_latency -min [expr {-$half_spread}] $top_clock_pins
set_clock_latency -max $half_spread $top_clock_pins
puts [format "placement_latency: slice insertion %.1f to %.1f ps, %d top registers at %+.1f to %+.1f ps" \
    $insertion(min) $insertion(max) [llength $top_clock_pins] [expr {-$half_spread}] $half_spread]
