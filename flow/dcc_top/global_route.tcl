# Global route settings

# Set the routing layers
# Signals route on M2 to M7 and clocks on M4 to M7. The global router is given
# M8 as well, with no capacity (below), because it closes the top layer of its
# range over any macro that obstructs the layer beneath it: with M7 as the top
# layer and the lanes obstructing M1 to M6, it took M7 over all eight lanes as
# full, so that every net between lane rows went round the lanes (run top_13:
# the source configuration into lane 0 took 554 um of M6 and 246 um of M7 for
# 247 um of height, and missed by 189.2 ps). With M8 in the range, M7 over the
# lanes keeps its tracks. The detailed route stops at M7
# (flow/dcc_top/detail_route.tcl).
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M8 1.0

# Keep 10% of M6 and M7 in reserve, not the platform's 25%
# The broadcast to the east column and the returns of the west column cross
# the lane columns in their 12 um channels on M6; M7 runs north over the lanes.
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
