# ----------------------------------------------------------------------------
# partition_clocks.tcl : partition clock pins and boundary balance
# ----------------------------------------------------------------------------

# The tree builder hangs the partitions' clock pins, as macro sinks, on a
# few long wires from the root, and balances the register tree against
# them. Each partition pin gets a buffer of its own at the pin, the macro
# tree moves to the end of the register tree's delay buffers, its long
# wires get repeaters, and the register tree's delay is then set on a
# global route so that the registers inside the partitions (pin arrival
# plus the mean clock arrival inside the partition, written beside each
# corner's view) are clocked with the top's registers on average, at every
# corner of the session. partition_trim.tcl trims the result again after
# the routing stage's global route.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partitions {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    lappend blocks $inst
    if {![string match fake* [$master getName]] && [$inst findITerm clk] ne "NULL"} {
        lappend partitions $inst
    }
}

if {[llength $partitions]} {

    set clock_buffer [lindex $::env(CTS_BUF_LIST) 0]

    # Partition and top arrivals (corner_arrival, partition_differences,
    # worst_difference), shared with partition_trim.tcl
    source $::env(FLOW_COMMON)/partition_arrivals.tcl

    # ========================================================================
    # Pin buffers
    # ========================================================================

    foreach inst $partitions {
        set pin [$inst findITerm clk]

        # The pin lies on the partition's edge that faces the PN band, and
        # the buffer stands one row outside it.
        lassign [$pin getAvgXY] found pin_x pin_y
        set step [expr {$pin_y > ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2 ? 1.0 : -1.5}]
        set x [expr {$pin_x / double($dbu)}]
        set y [expr {$pin_y / double($dbu) + $step}]
        insert_buffer -buffer_cell $clock_buffer -load_pins [list [get_pins [$inst getName]/clk]] \
            -location [list $x $y] \
            -buffer_name "clock_pin_buffer_[$inst getName]" -net_name "clock_pin_[$inst getName]"
        puts "partition_clocks.tcl: [$inst getName]/clk behind a buffer at ([format %.2f $x], [format %.2f $y])"
    }

    repair_clock_nets

    # ========================================================================
    # Shared trunk
    # ========================================================================

    # The tree builder starts the register tree's delay buffers and the
    # macro tree at the clock port, so the two branches share nothing but
    # the port, and the port drove a 99 um wire to the macro tree's root.
    # That wire's delay is the same at every corner, while the register
    # tree's buffers are 1.7 times slower at SS than at FF, so it clocked
    # the partitions early at SS and late at FF. The macro tree is moved to
    # the end of the delay buffers, the net ahead of the register tree's
    # root, which runs along the PN band towards the partitions' pins. What
    # the two branches share then cancels at every corner.
    set regs_net [$block findNet clk_regs]
    if {$regs_net eq "NULL"} {
        error "partition_clocks.tcl: no register tree net clk_regs"
    }
    set regs_root [[$regs_net getFirstOutput] getInst]
    lassign [$regs_root getLocation] root_x root_y

    # Loads of a net that lead to the partitions' pins
    proc trunk_loads {partitions net} {
        set loads {}
        foreach inst $partitions {
            set load [[[[[$inst findITerm clk] getNet] getFirstOutput] getInst] findITerm A]
            while {$load ne "NULL" && [$load getNet] ne "NULL"} {
                if {[$load getNet] eq $net} {
                    if {$load ni $loads} {
                        lappend loads $load
                    }
                    break
                }
                set driver [[$load getNet] getFirstOutput]
                if {$driver eq "NULL"} {
                    break
                }
                set load [[$driver getInst] findITerm A]
            }
        }
        return $loads
    }

    # Partition trunk from one net to another
    proc move_trunk {partitions from to} {
        set loads [trunk_loads $partitions $from]
        if {![llength $loads]} {
            error "partition_clocks.tcl: no partition trunk on [$from getName]"
        }
        foreach load $loads {
            $load disconnect
            $load connect $to
        }
        return [llength $loads]
    }

    set port_net [$block findNet clk]
    set tap_net [[$regs_root findITerm A] getNet]
    set tap_driver [$tap_net getFirstOutput]
    if {$tap_driver ne "NULL" && [string match delaybuf_* [[$tap_driver getInst] getName]]} {
        move_trunk $partitions $port_net $tap_net
        puts "partition_clocks.tcl: partition trunk moved from the clock port to [$tap_net getName]"
    } else {
        set tap_net $port_net
    }

    # The delay buffers ahead of the trunk are shared now, so they only add
    # insertion, and the port paths, whose budgets count from a register's
    # arrival, get no reconvergence credit for it: the 10% between late and
    # early arrival grows with it. Only the buffers that keep every wire on
    # the way from the port within the repeater spacing stay.
    set repeater_spacing 30.0
    set shared {}
    set net $tap_net
    while {$net ne $port_net} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match delaybuf_* [$driver getName]]} {
            break
        }
        set shared [linsert $shared 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    set box [[lindex [$port_net getBTerms] 0] getBBox]
    set last_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set last_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set kept 0
    set dropped {}
    foreach driver [lrange $shared 0 end-1] next [lrange $shared 1 end] {
        lassign [$next getLocation] next_x next_y
        if {(abs($next_x - $last_x) + abs($next_y - $last_y)) / double($dbu) <= $repeater_spacing} {
            lappend dropped [$driver getName]
        } else {
            lassign [$driver getLocation] last_x last_y
            incr kept
        }
    }
    foreach name $dropped {
        remove_buffers $name
    }
    puts "partition_clocks.tcl: [llength $dropped] shared delay buffers taken out, [expr {$kept + 1}] kept"
    estimate_parasitics -placement

    # ========================================================================
    # Trunk repeaters
    # ========================================================================

    # Every hop between the shared trunk and a pin buffer that is longer
    # than the repeater spacing gets repeaters along it, for the same reason,
    # except where it crosses a macro. The wires over the inner partitions
    # stay whole, on M7.
    proc inside_macro {blocks x y} {
        foreach inst $blocks {
            set box [$inst getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return 1
            }
        }
        return 0
    }

    set hops {}
    foreach inst $partitions {
        set load [[[[[$inst findITerm clk] getNet] getFirstOutput] getInst] findITerm A]
        while {$load ne "NULL" && [$load getNet] ne "NULL" && [$load getNet] ne $tap_net} {
            set driver [[$load getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set key "[[$load getInst] getName]/A"
            if {![dict exists $hops $key]} {
                dict set hops $key [list $load [lrange [$driver getAvgXY] 1 2]]
            }
            if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set load [[$driver getInst] findITerm A]
        }
    }

    set repeaters 0
    dict for {key hop} $hops {
        lassign $hop load from
        lassign $from from_x from_y
        lassign [$load getAvgXY] found to_x to_y
        set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
        set count [expr {int($length / $repeater_spacing)}]
        for {set index $count} {$index >= 1} {incr index -1} {
            set fraction [expr {double($index) / ($count + 1)}]
            set x [expr {$from_x + $fraction * ($to_x - $from_x)}]
            set y [expr {$from_y + $fraction * ($to_y - $from_y)}]
            if {[inside_macro $blocks $x $y]} {
                continue
            }
            set name "clock_repeater_$repeaters"
            insert_buffer -buffer_cell $clock_buffer -load_pins [list [get_pins [[$load getInst] getName]/A]] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $name -net_name $name
            set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
            incr repeaters
        }
        if {$count} {
            puts [format "partition_clocks.tcl: %s fed over %.1f um" $key $length]
        }
    }
    puts "partition_clocks.tcl: $repeaters trunk repeaters"

    # ========================================================================
    # Global route for the balance
    # ========================================================================

    # The placement estimate read the register tree's first-level wire at
    # 6 ps at SS where the global route gave 23, and a balance on that
    # estimate left the partitions 40 to 70 ps early against the top on the
    # global route. The balance below is therefore read on a global route
    # with the routing stage's own settings, and each change after it is
    # routed incrementally. The stage's repair after this file goes back to
    # the placement estimate. The routing stage's file frees the delay
    # cells, which are barred again here until the hold repair.
    set routed [info exists ::env(BALANCE_GRT_TCL)]
    proc edit_begin {routed} {
        if {$routed} {
            global_route -start_incremental
        }
    }
    # Each edit is legalized before it is timed. insert_buffer stacks the
    # delay buffers of one chain on one point, and timed there the chain
    # had no wire between its buffers: in a trial on the views of this
    # commit's partition at global route, the top's registers came out
    # 21.5 ps later on the stage's own global route, after the legalizer
    # had spread the chain, than the balance had read them.
    proc edit_end {routed} {
        detailed_placement
        if {$routed} {
            global_route -end_incremental
            estimate_parasitics -global_routing
        } else {
            estimate_parasitics -placement
        }
    }
    if {$routed} {
        lassign $::env(BALANCE_GRT_LAYERS) ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
        source $::env(BALANCE_GRT_TCL)
        set_dont_use [get_lib_cells HB*]
        global_route
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }

    # ========================================================================
    # Partitions against each other
    # ========================================================================

    # A pin that is ahead of the latest by more than half a buffer's delay
    # at every corner gets a delay buffer ahead of its pin buffer. The
    # buffer's delay at each corner is read on the register tree's root.
    sta::worst_slack_cmd max
    set unit [dict create]
    foreach corner $corners {
        dict set unit $corner [expr {[corner_arrival [get_pins [$regs_root getName]/Y] $corner] \
                                     - [corner_arrival [get_pins [$regs_root getName]/A] $corner]}]
    }

    for {set round 0} {$round < 6} {incr round} {
        sta::worst_slack_cmd max
        set early $partitions
        foreach corner $corners {
            set arrivals {}
            foreach inst $partitions {
                lappend arrivals [corner_arrival [get_pins [$inst getName]/clk] $corner]
            }
            set latest [tcl::mathfunc::max {*}$arrivals]
            set still {}
            foreach inst $partitions arrival $arrivals {
                if {$inst in $early && $arrival < $latest - [dict get $unit $corner] / 2} {
                    lappend still $inst
                }
            }
            set early $still
            puts "partition_clocks.tcl: pin arrivals at $corner [join [lmap value $arrivals {format %.1f $value}] { }] ps"
        }
        if {![llength $early]} {
            break
        }
        edit_begin $routed
        foreach inst $early {
            set pin_buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
            lassign [$pin_buffer getLocation] x y
            insert_buffer -buffer_cell $clock_buffer -load_pins [list [get_pins [$pin_buffer getName]/A]] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name "clock_pin_delay_${round}_[$inst getName]" \
                -net_name "clock_pin_delay_${round}_[$inst getName]"
        }
        edit_end $routed
    }

    # ========================================================================
    # Register tree delay
    # ========================================================================

    # One delay buffer moves the top's registers by a different amount at
    # each corner, so the differences cannot all be zero. The partitions
    # are made earlier by a delay buffer ahead of the register tree's root,
    # and later by taking one out, or once none is left, by a delay buffer
    # at the head of the partition trunk. The trunk stays at the end of the
    # tree builder's delay buffers, because nearer the port it would take
    # a long wire again. The shift that makes the largest difference at any
    # corner smallest is taken at once from the delay of one buffer, and is
    # then corrected one step at a time while the difference shrinks.

    proc trunk_earlier {} {
        foreach name {partitions tap_net regs_root clock_buffer root_x root_y dbu added delayed} {
            upvar 1 $name $name
        }
        if {$delayed} {
            set delay_buffer [[lindex [trunk_loads $partitions $tap_net] 0] getInst]
            if {![string match clock_trunk_delay_* [$delay_buffer getName]]} {
                error "partition_clocks.tcl: [$delay_buffer getName] at the trunk's head is no delay buffer"
            }
            remove_buffers [$delay_buffer getName]
            incr delayed -1
            return
        }
        insert_buffer -buffer_cell $clock_buffer -load_pins [list [get_pins [$regs_root getName]/A]] \
            -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
            -buffer_name "clock_balance_$added" -net_name "clock_balance_$added"
        incr added
    }
    proc trunk_later {} {
        foreach name {partitions tap_net regs_root clock_buffer dbu added delayed} {
            upvar 1 $name $name
        }
        if {$added} {
            set driver [[[[$regs_root findITerm A] getNet] getFirstOutput] getInst]
            if {![string match clock_balance_* [$driver getName]]} {
                error "partition_clocks.tcl: [$driver getName] ahead of [$regs_root getName] is no balance buffer"
            }
            remove_buffers [$driver getName]
            incr added -1
            return
        }
        set loads [trunk_loads $partitions $tap_net]
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        insert_buffer -buffer_cell $clock_buffer \
            -load_pins [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name "clock_trunk_delay_$delayed" -net_name "clock_trunk_delay_$delayed"
        incr delayed
    }

    set added 0
    set delayed 0
    set differences [partition_differences $partitions $corners $internal $top_pins]
    set best_shift 0
    set best_worst [worst_difference $differences]
    for {set shift -10} {$shift <= 40} {incr shift} {
        set shifted [dict map {corner values} $differences {
            set step [dict get $unit $corner]
            dict map {name value} $values {expr {$value - $shift * $step}}
        }]
        if {[worst_difference $shifted] < $best_worst} {
            set best_shift $shift
            set best_worst [worst_difference $shifted]
        }
    }
    edit_begin $routed
    for {set step 0} {$step < abs($best_shift)} {incr step} {
        if {$best_shift > 0} {
            trunk_earlier
        } else {
            trunk_later
        }
    }
    edit_end $routed
    if {$best_shift} {
        set differences [partition_differences $partitions $corners $internal $top_pins]
    }
    set worst [worst_difference $differences]

    for {set steps 0} {$steps < 10} {incr steps} {
        set values [concat {*}[lmap {corner values} $differences {dict values $values}]]
        set late [expr {[tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values] > 0}]
        edit_begin $routed
        if {$late} {
            trunk_earlier
        } else {
            trunk_later
        }
        edit_end $routed
        set next [partition_differences $partitions $corners $internal $top_pins]
        set next_worst [worst_difference $next]
        if {$next_worst < $worst} {
            set differences $next
            set worst $next_worst
            continue
        }

        # Take the last step back
        edit_begin $routed
        if {$late} {
            trunk_later
        } else {
            trunk_earlier
        }
        edit_end $routed
        set differences [partition_differences $partitions $corners $internal $top_pins]
        set worst [worst_difference $differences]
        break
    }
    puts [format "partition_clocks.tcl: partition trunk on %s, %d delay buffers ahead of %s and %d on the trunk,\
        partition registers within %.1f ps of the top's at %s" [$tap_net getName] $added \
        [$regs_root getName] $delayed $worst [join $corners " and "]]
}
