# ----------------------------------------------------------------------------
# input_trees.tcl : buffer-tree nets below an input port
# ----------------------------------------------------------------------------

# Nets from the port through its buffers and inverters, in a database
proc ::input_tree_nets {port_names} {
    set block [ord::get_db_block]
    set nets {}
    foreach port_name $port_names {
        set port [$block findBTerm $port_name]
        if {$port eq "NULL"} {
            error "input_trees.tcl: no port $port_name"
        }
        set pending [list [$port getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            lappend nets $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}
