# Global routing layers and adjustments

source $::env(FLOORPLAN_DIR)/geometry.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Lower the M6 adjustment over the slices
# M6 is the only way east and west over the slices, and the crossbar needs
# most of its tracks there.
foreach origin $::floorplan(slices) {
    lassign $origin x y
    lassign $::floorplan(slice_size) width height
    set_global_routing_region_adjustment [list $x $y [expr {$x + $width}] [expr {$y + $height}]] \
        -layer M6 -adjustment $::floorplan(m6_adjustment)
}
