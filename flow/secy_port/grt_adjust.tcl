# ----------------------------------------------------------------------------
# grt_adjust.tcl : partition global-route capacity by layer
# ----------------------------------------------------------------------------

source $::env(FLOW_COMMON)/grt_release.tcl

# Capacity held back by layer
# With the platform's 25% on every layer, run port-route-03 used 58% of M2
# and 19% of M5, and the detailed router's first pass left 27,396
# violations after 76 minutes. M2 and M3 carry the pin access of 13,400
# scan flip-flops, so more of their tracks are kept free and the long
# wires go up to M4 to M6.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15

# Delay cells for the hold repair after global routing, as after the tree
source $::env(FLOW_COMMON)/delay_cells.tcl
