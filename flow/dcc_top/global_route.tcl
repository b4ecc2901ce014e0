# Global route settings

# Set the routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep 10% of M6 and M7 in reserve, not the platform's 25%
# The broadcast to the east column and the returns of the west column cross
# the lane columns in their 12 um channels and over the lanes, on M6 and M7.
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
