# Global routing layers and adjustments

source $::env(FLOORPLAN_DIR)/geometry.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Lower the M6 adjustment over the whole layer
# M6 is the only way east and west over the slices, and the crossbar needs
# most of its tracks there. A region adjustment cannot do this, because it
# cuts the capacity that the layer adjustment left, and a gcell of 0.57 um
# holds 8 M6 tracks, so 0.25 leaves 6 and a further 0.10 of 6 rounds to
# nothing. At 0.10 on the layer a gcell keeps all 8 tracks.
set_global_routing_layer_adjustment M6 $::floorplan(m6_adjustment)

# Lower the M7 adjustment too
# M7 takes the crossbar's jogs out of the slices' pin band, in the channels
# and over the slices, and the top has no cell pins on it.
set_global_routing_layer_adjustment M7 0.10
