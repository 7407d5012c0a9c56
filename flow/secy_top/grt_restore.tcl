# ----------------------------------------------------------------------------
# grt_restore.tcl : signal layers back to the top's own range
# ----------------------------------------------------------------------------

# Guides above the top's range
# The layer that grt_adjust.tcl adds has no capacity, so no guide may lie
# on it.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set guides 0
set high_guides 0
set high_nets {}
foreach net [[ord::get_db_block] getNets] {
    set found 0
    foreach guide [$net getGuides] {
        incr guides
        if {[[$guide getLayer] getRoutingLevel] > $top_level} {
            incr found
        }
    }
    if {$found} {
        incr high_guides $found
        lappend high_nets [$net getName]
    }
}
if {!$guides} {
    error "grt_restore.tcl: the database holds no guides"
}
if {$high_guides} {
    error "grt_restore.tcl: $high_guides guides of [llength $high_nets] nets above\
        $::env(MAX_ROUTING_LAYER): [lrange $high_nets 0 9]"
}
puts "grt_restore.tcl: none of $guides guides above $::env(MAX_ROUTING_LAYER)"

# The detailed router reads its layer range from the database.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Drivers of the partitions' input pins over the repair's slew target
source $::env(FLOW_COMMON)/partition_pin_drivers.tcl

# The boundary balance, read again on this global route and trimmed by
# threshold flavours
source $::env(FLOW_COMMON)/partition_trim.tcl
