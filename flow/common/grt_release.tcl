# ----------------------------------------------------------------------------
# grt_release.tcl : free the late inputs' buffer trees again
# ----------------------------------------------------------------------------

# cts_repair.tcl holds these nets fixed through the hold repair after the
# tree. They are freed before global routing, because the repair after it
# swaps and clones gates on them and stops on a fixed net (ODB-0372).
source $::env(FLOW_COMMON)/input_trees.tcl
if {[info exists ::env(HOLD_KEEP_INPUTS)]} {
    foreach net [input_tree_nets $::env(HOLD_KEEP_INPUTS)] {
        $net setDoNotTouch 0
    }
}
