# ----------------------------------------------------------------------------
# grt_adjust.tcl : global-routing capacity of the top
# ----------------------------------------------------------------------------

# The platform takes 25% off every layer's capacity. At the top, 30 rounds
# of global routing (18 minutes) then left two gcells one horizontal track
# over at the foot of the middle PN banks, with 27% of the capacity used
# over the die, and the router named 14% as the reduction that clears them.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.14
