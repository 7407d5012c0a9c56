# ----------------------------------------------------------------------------
# partition_trim.tcl : boundary balance trimmed on the global route
# ----------------------------------------------------------------------------

# The clock tree stage balances the partitions' registers against the top's
# on a global route of its own (partition_clocks.tcl). The stages after it
# move that balance: hold repair, legalization and the routing stage's own
# global route put the top's registers 6 to 21 ps later at SS than the tree
# stage had read them, in three trials on the views of one partition at
# global route. This file reads the difference again on the stage's global
# route, after its repair, and trims it without moving a cell or a wire:
# each delay buffer ahead of the register tree's root keeps its footprint
# and takes another threshold flavour. One SLVT buffer in place of an LVT
# one takes about 5 ps at SS and 1.4 ps at FF off the top's registers, one
# RVT buffer adds about 10 and 3 ps. The buffers take SLVT one at a time,
# and then RVT one at a time, while the largest difference at any corner
# shrinks; the best arrangement seen is kept. Each partition's pin buffer
# then takes the flavour that brings that partition nearest.

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]] && [$inst findITerm clk] ne "NULL"} {
        lappend partitions $inst
    }
}

if {[llength $partitions]} {
    source $::env(FLOW_COMMON)/partition_arrivals.tcl

    set regs_net [$block findNet clk_regs]
    if {$regs_net eq "NULL"} {
        error "partition_trim.tcl: no register tree net clk_regs"
    }
    set regs_root [[$regs_net getFirstOutput] getInst]

    # The delay buffers ahead of the register tree's root
    set chain {}
    set driver [[[[$regs_root findITerm A] getNet] getFirstOutput] getInst]
    while {[string match clock_balance_* [$driver getName]]} {
        lappend chain $driver
        set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    if {![llength $chain]} {
        error "partition_trim.tcl: no balance buffer ahead of [$regs_root getName]"
    }

    # Flavours of the chain's footprint by name
    set base [[[lindex $chain 0] getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_[LRS]L?$} $base -> footprint]} {
        error "partition_trim.tcl: balance buffer master $base has no flavour suffix"
    }
    set faster "${footprint}_ASAP7_75t_SL"
    set slower "${footprint}_ASAP7_75t_R"
    foreach buffer $chain {
        if {[[$buffer getMaster] getName] ne $base} {
            error "partition_trim.tcl: balance buffers of more than one master"
        }
    }

    # replace_cell drops the parasitics of the swapped cell's nets, so the
    # global route's are estimated again after every swap.
    proc swap {inst master} {
        if {[[$inst getMaster] getName] ne $master} {
            replace_cell [$inst getName] $master
        }
    }
    proc measure {} {
        foreach name {partitions corners internal top_pins} {
            upvar 1 $name $name
        }
        estimate_parasitics -global_routing
        return [partition_differences $partitions $corners $internal $top_pins]
    }

    set differences [measure]
    set best_worst [worst_difference $differences]
    set best [list $base 0]
    puts [format "partition_trim.tcl: %d balance buffers of %s, partition registers within %.1f ps of the top's" \
        [llength $chain] $base $best_worst]

    foreach flavour [list $faster $slower] {
        set count 0
        set flavour_best $best_worst
        foreach buffer $chain {
            swap $buffer $flavour
            incr count
            set differences [measure]
            set worst [worst_difference $differences]
            puts [format "partition_trim.tcl: %d of %s, within %.1f ps" $count $flavour $worst]
            if {$worst < $best_worst} {
                set best_worst $worst
                set best [list $flavour $count]
            }
            if {$worst >= $flavour_best} {
                break
            }
            set flavour_best $worst
        }
        foreach buffer $chain {
            swap $buffer $base
        }
    }

    lassign $best flavour count
    foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
        swap $buffer $flavour
    }
    set differences [measure]
    puts [format "partition_trim.tcl: %d balance buffers to %s, partition registers within %.1f ps of the top's" \
        $count $flavour [worst_difference $differences]]

    # Each partition's own pin buffer then takes the flavour that brings
    # that partition nearest the top's registers at every corner.
    foreach inst $partitions {
        set pin_buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        set pin_base [[$pin_buffer getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_[LRS]L?$} $pin_base -> pin_footprint]} {
            error "partition_trim.tcl: pin buffer master $pin_base has no flavour suffix"
        }
        set name [$inst getName]
        set pin_best $pin_base
        set pin_worst [worst_difference [dict map {corner values} $differences {dict filter $values key $name}]]
        foreach suffix {SL L R} {
            set master "${pin_footprint}_ASAP7_75t_$suffix"
            if {$master eq $pin_base} {
                continue
            }
            swap $pin_buffer $master
            set trial [measure]
            set worst [worst_difference [dict map {corner values} $trial {dict filter $values key $name}]]
            if {$worst < $pin_worst} {
                set pin_worst $worst
                set pin_best $master
            }
        }
        swap $pin_buffer $pin_best
        puts [format "partition_trim.tcl: %s's pin buffer %s %s, within %.1f ps" $name [$pin_buffer getName] $pin_best $pin_worst]
    }
    set differences [measure]
    puts [format "partition_trim.tcl: partition registers within %.1f ps of the top's at %s" \
        [worst_difference $differences] [join $corners " and "]]
}
