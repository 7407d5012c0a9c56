# ----------------------------------------------------------------------------
# delay_cells.tcl : free the kit's delay cells for hold repair
# ----------------------------------------------------------------------------

# The platform bars every cell of drive strength xp, the delay cells (HB*)
# among them. The global-route stage sets DONT_USE_CELLS again after its
# PRE hook and before its repair, which bars them once more, so the list
# is rewritten here as the names it matches, without the delay cells.
set barred {}
foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
    set name [get_name $cell]
    if {![string match HB* $name]} {
        lappend barred $name
    }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
unset_dont_use [get_lib_cells HB*]
