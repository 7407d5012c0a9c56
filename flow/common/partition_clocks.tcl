# ----------------------------------------------------------------------------
# partition_clocks.tcl : partition clock pins and boundary balance
# ----------------------------------------------------------------------------

# The tree builder hangs the partitions' clock pins, as macro sinks, on a
# few long wires from the root, and balances the register tree against
# them. Each partition pin gets a buffer of its own at the pin, and the
# register tree's delay is then set so that the registers inside the
# partitions (pin arrival plus the view's internal clock latency) are
# clocked with the top's registers on average. Times are at the slow corner.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]] && [$inst findITerm clk] ne "NULL"} {
        lappend partitions $inst
    }
}

if {[llength $partitions]} {

    # ========================================================================
    # Pin buffers
    # ========================================================================

    set clock_buffer [lindex $::env(CTS_BUF_LIST) 0]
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
    estimate_parasitics -placement

    # ========================================================================
    # Partitions against each other
    # ========================================================================

    # The outer partitions' pins are fed over the inner partitions on M7.
    # Any pin more than 12 ps ahead of the latest gets delay buffers ahead
    # of its pin buffer.
    for {set round 0} {$round < 6} {incr round} {
        set arrivals {}
        foreach inst $partitions {
            lappend arrivals [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        }
        set latest [tcl::mathfunc::max {*}$arrivals]
        set early {}
        foreach inst $partitions arrival $arrivals {
            if {$arrival < $latest - 12.0} {
                lappend early $inst
            }
        }
        puts "partition_clocks.tcl: pin arrivals [join [lmap value $arrivals {format %.1f $value}] { }] ps"
        if {![llength $early]} {
            break
        }
        foreach inst $early {
            set pin_buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
            lassign [$pin_buffer getLocation] x y
            insert_buffer -buffer_cell $clock_buffer -load_pins [list [get_pins [$pin_buffer getName]/A]] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name "clock_pin_delay_${round}_[$inst getName]" \
                -net_name "clock_pin_delay_${round}_[$inst getName]"
        }
        estimate_parasitics -placement
    }

    # ========================================================================
    # Register tree delay
    # ========================================================================

    # Internal clock latency of the partition's slow view
    set view_path [lsearch -inline $::env(SLOW_LIB_FILES) */secy_port_SS.lib]
    if {$view_path eq ""} {
        error "partition_clocks.tcl: no slow partition view in SLOW_LIB_FILES"
    }
    set view [open $view_path]
    set text [read $view]
    close $view
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $text -> internal]} {
        error "partition_clocks.tcl: no max_clock_tree_path in the slow view"
    }

    proc partition_balance {partitions internal} {
        set inside {}
        foreach inst $partitions {
            lappend inside [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] + $internal}]
        }
        set top {}
        foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {$master eq "secy_port" || [string match fake* $master]} {
                continue
            }
            lappend top [get_property $pin arrival_max_rise]
        }
        set inside_mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
        set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
        puts [format "partition_clocks.tcl: partition registers %s ps, mean %.1f; top registers mean %.1f ps (%d)" \
            [join [lmap value $inside {format %.1f $value}] " "] $inside_mean $top_mean [llength $top]]
        return [expr {$inside_mean - $top_mean}]
    }

    # The register tree hangs from the driver of the net <clock>_regs.
    set regs_net [$block findNet clk_regs]
    if {$regs_net eq "NULL"} {
        error "partition_clocks.tcl: no register tree net clk_regs"
    }
    set regs_root [[$regs_net getFirstOutput] getInst]
    lassign [$regs_root getLocation] root_x root_y

    set difference [partition_balance $partitions $internal]

    # Partitions early: the tree builder's own delay buffers ahead of the
    # register tree come out one at a time.
    set removed 0
    while {$difference < -12.0} {
        set driver [[[[$regs_root findITerm A] getNet] getFirstOutput] getInst]
        if {![string match delaybuf_* [$driver getName]]} {
            break
        }
        remove_buffers [$driver getName]
        incr removed
        estimate_parasitics -placement
        set difference [partition_balance $partitions $internal]
    }

    # Partitions late: delay buffers ahead of the register tree's root
    set added 0
    while {$difference > 12.0} {
        insert_buffer -buffer_cell $clock_buffer -load_pins [list [get_pins [$regs_root getName]/A]] \
            -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
            -buffer_name "clock_balance_$added" -net_name "clock_balance_$added"
        incr added
        estimate_parasitics -placement
        set difference [partition_balance $partitions $internal]
        if {$added > 20} {
            error "partition_clocks.tcl: still [format %.1f $difference] ps apart after 20 buffers"
        }
    }
    puts "partition_clocks.tcl: $added delay buffers added and $removed removed ahead of\
        [$regs_root getName], partitions [format %+.1f $difference] ps from the top's registers"
}
