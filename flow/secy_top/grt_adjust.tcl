# ----------------------------------------------------------------------------
# grt_adjust.tcl : global-routing capacity of the top
# ----------------------------------------------------------------------------

# The platform takes 25% off every layer's capacity. At the top, 30 rounds
# of global routing (18 minutes) then left two gcells one horizontal track
# over at the foot of the middle PN banks, with 27% of the capacity used
# over the die, and the router named 14% as the reduction that clears them.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.14

# Layer range of the global router
# The global router closes the top layer of its range over a block whose
# obstructions reach the layer below, so with M7 on top it saw no M7 over
# the partitions and took the outer partitions' nets around the inner ones
# (run top-grt-04). The range therefore ends one layer higher, on a layer
# without capacity, and grt_restore.tcl narrows it again for the detailed
# router.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set closed_layer [[$tech findRoutingLayer [expr {$top_level + 1}]] getName]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$closed_layer
set_global_routing_layer_adjustment $closed_layer 1.0

# Delay cells for the hold repair after global routing, as after the tree
source $::env(FLOW_COMMON)/delay_cells.tcl
