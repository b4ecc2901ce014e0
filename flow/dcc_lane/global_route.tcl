# Global route settings

# Set the routing layers
set_routing_layers -signal M2-M6 -clock M4-M6

# Keep no M6 and 20% of M4 in reserve, not the platform's 25%
# Over the source pair M6 has no pins, straps or vias, and it is the only layer
# that carries the beat, the read data and the window west to east across the
# pair. Elsewhere the M6 straps already count as blockages. M4 takes the rest
# of that traffic in the band beside the pair.
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M4 0.20
