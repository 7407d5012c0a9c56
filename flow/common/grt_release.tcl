# ----------------------------------------------------------------------------
# grt_release.tcl : free the late inputs' buffer trees again
# ----------------------------------------------------------------------------

# cts_repair.tcl holds these nets fixed through the repairs after the tree
# and after global routing.
source $::env(FLOW_COMMON)/input_trees.tcl
if {[info exists ::env(HOLD_KEEP_INPUTS)]} {
    foreach net [input_tree_nets $::env(HOLD_KEEP_INPUTS)] {
        $net setDoNotTouch 0
    }
}
