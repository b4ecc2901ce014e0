# Detailed route settings

# Route on M2 to M7 only
# The global route had M8 in its range with no capacity (global_route.tcl), so
# no guide lies on M8; the detailed route is held to the top's layers here.
set_routing_layers -signal M2-M7 -clock M4-M7
