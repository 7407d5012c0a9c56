# ----------------------------------------------------------------------------
# tree_collapse.tcl : buffer pairs off the late inputs' trees
# ----------------------------------------------------------------------------

# Sourced after global routing and its repair (POST_GLOBAL_ROUTE_TCL).
# The repair after global routing rebuffers the buffer tree below a late
# input (HOLD_KEEP_INPUTS) and can leave buffer pairs on it: a buffer whose
# only load is another buffer, which adds a stage and a wire but isolates
# no load. Each such buffer is removed here, and its driver drives the
# second buffer directly. Only buffers are taken, never inverters or logic,
# and only on the given inputs' trees, so the function is unchanged and the
# rest of the design keeps its routes.
#
# In run port-route-20 the repair left three pairs on out_ready's way into
# the beat FIFO (a BUFx3, a BUFx4f and a BUFx6f, each driving one BUFx12f).
# The worst setup path spent 244 ps inside the partition in eight cells
# against 194 ps in six before the beat FIFO's absorbed flags were added,
# though the logic on the path is the same. With the three buffers removed
# from that run's globally routed database, read in a session of its own
# with global-route parasitics at SS, worst setup went from -23.5 ps
# (TNS -1,270.6 ps) to +1.1 ps (TNS 0), and no path from out_ready was left
# within 10 ps of failing.

source $::env(FLOW_COMMON)/input_trees.tcl

# Buffers of the given inputs' trees whose only load is another buffer
proc ::tree_buffer_pairs {port_names} {
    set pairs {}
    foreach net [input_tree_nets $port_names] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getBTerms]] || [$output isDoNotTouch]
                    || [$inst isDoNotTouch]} {
                continue
            }
            set loads {}
            foreach load [$output getITerms] {
                if {[$load getInst] ne $inst} {
                    lappend loads $load
                }
            }
            if {[llength $loads] == 1
                    && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                lappend pairs $inst
            }
        }
    }
    return $pairs
}

# Removes one buffer and hands its load to its driver's net
proc ::tree_collapse_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
            lappend loads $load
        }
    }
    puts [format "tree_collapse.tcl: removed %s (%s); %s drives %s" [$inst getName] \
        [[$inst getMaster] getName] [$input getName] \
        [join [lmap load $loads {[$load getInst] getName}] ", "]]
    foreach load $loads {
        $load disconnect
        $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc ::tree_collapse_report {label} {
    puts [format "tree_collapse.tcl: %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $label \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

if {[info exists ::env(HOLD_KEEP_INPUTS)]} {
    tree_collapse_report "before"
    set removed 0
    global_route -start_incremental
    # A removal can make a new pair above it, so the search runs again
    # until it finds none.
    while {[llength [set pairs [tree_buffer_pairs $::env(HOLD_KEEP_INPUTS)]]]} {
        foreach inst $pairs {
            tree_collapse_buffer $inst
            incr removed
        }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "tree_collapse.tcl: $removed buffers removed below $::env(HOLD_KEEP_INPUTS)"
    tree_collapse_report "after"
}
