# ----------------------------------------------------------------------------
# register_balance.tcl : ungated registers against gated ones
# ----------------------------------------------------------------------------

# The tree builder balances the register tree (the net clk_regs) against the
# clock gates' subtrees with delay buffers ahead of its root. In run
# port-route-07 the ungated registers came out 14 ps later than the gated
# ones on average, and the port registers, all ungated, up to 57 ps after
# the mean that the port budgets count from. Delay buffers come out of or go
# in ahead of the root until the ungated mean is as near as one buffer step
# allows to 10 ps after the gated one. The ungated registers capture
# out_ready, whose budget leaves the least time of any input, and launch
# only outputs with slack to spare. A window of plus or minus 12 ps around
# zero put them 9.3 ps late in run port-route-13 and 9.2 ps early in the
# next, and setup at global route went from -14.3 to -32.3 ps.
# Times are at the slow corner, read with the constraints already loaded.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc behind_clock_gate {pin} {
    set net [get_nets -of_objects $pin]
    for {set level 0} {$level < 40} {incr level} {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            return 0
        }
        set master [get_property [get_cells -of_objects $driver] ref_name]
        if {[string match ICG* $master]} {
            return 1
        }
        set input [get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/A]
        if {$input eq ""} {
            return 0
        }
        set net [get_nets -of_objects $input]
    }
    return 0
}

set gated_pins {}
set ungated_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    if {[behind_clock_gate $pin]} {
        lappend gated_pins $pin
    } else {
        lappend ungated_pins $pin
    }
}
if {![llength $gated_pins] || ![llength $ungated_pins]} {
    error "register_balance.tcl: [llength $gated_pins] gated and [llength $ungated_pins] ungated registers"
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc register_difference {gated_pins ungated_pins} {
    set gated [mean_arrival $gated_pins]
    set ungated [mean_arrival $ungated_pins]
    puts [format "register_balance.tcl: gated %d registers at %.1f ps, ungated %d at %.1f ps" \
        [llength $gated_pins] $gated [llength $ungated_pins] $ungated]
    return [expr {$ungated - $gated}]
}

set regs_net [$block findNet clk_regs]
if {$regs_net eq "NULL"} {
    error "register_balance.tcl: no register tree net clk_regs"
}
set regs_root [[$regs_net getFirstOutput] getInst]
lassign [$regs_root getLocation] root_x root_y
set clock_buffer [lindex $::env(CTS_BUF_LIST) 0]

estimate_parasitics -placement
set difference [register_difference $gated_pins $ungated_pins]

set ungated_target 10.0

# Ungated late: the tree builder's delay buffers come out one at a time,
# while that brings the difference nearer to its target
set removed 0
while {$difference > $ungated_target} {
    set driver [[[[$regs_root findITerm A] getNet] getFirstOutput] getInst]
    if {![string match delaybuf_* [$driver getName]]} {
        puts "register_balance.tcl: no delay buffer left ahead of [$regs_root getName]"
        break
    }
    set before $difference
    remove_buffers [$driver getName]
    incr removed
    estimate_parasitics -placement
    set difference [register_difference $gated_pins $ungated_pins]
    if {abs($difference - $ungated_target) > abs($before - $ungated_target)} {
        insert_buffer -buffer_cell $clock_buffer -load_pins [list [get_pins [$regs_root getName]/A]] \
            -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
            -buffer_name "register_balance_restore" -net_name "register_balance_restore"
        incr removed -1
        estimate_parasitics -placement
        set difference [register_difference $gated_pins $ungated_pins]
        break
    }
}

# Ungated early: delay buffers ahead of the root, likewise
set added 0
while {$difference < $ungated_target} {
    set before $difference
    insert_buffer -buffer_cell $clock_buffer -load_pins [list [get_pins [$regs_root getName]/A]] \
        -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
        -buffer_name "register_balance_$added" -net_name "register_balance_$added"
    incr added
    estimate_parasitics -placement
    set difference [register_difference $gated_pins $ungated_pins]
    if {abs($difference - $ungated_target) > abs($before - $ungated_target)} {
        # The tool extends the given name, so the buffer is found by place
        set last [[[[$regs_root findITerm A] getNet] getFirstOutput] getInst]
        if {![string match register_balance_* [$last getName]]} {
            error "register_balance.tcl: [$last getName] ahead of [$regs_root getName] is not a balance buffer"
        }
        remove_buffers [$last getName]
        incr added -1
        estimate_parasitics -placement
        set difference [register_difference $gated_pins $ungated_pins]
        break
    }
    if {$added > 10} {
        error "register_balance.tcl: still [format %.1f $difference] ps apart after 10 buffers"
    }
}
puts "register_balance.tcl: $removed delay buffers removed and $added added ahead of\
    [$regs_root getName], ungated registers [format %+.1f $difference] ps from the gated"

# ============================================================================
# Beat FIFO select copies
# ============================================================================

# The select copies take out_ready, which arrives 630 ps into the cycle,
# while the paths that they launch into the output register had 219 ps to
# spare (run port-route-08, after the balance above). Each copy's flip-flops
# are clocked through a buffer of their own after their leaf. With two
# buffers (about 44 ps at SS), flat timing of run top-route-08 read setup
# into the copies at +62.8 ps and out of them at +159.5 ps, but hold from
# out_ready at -3.7 ps (SS) and -3.8 ps (FF), and the copies 53.4 to 60.6 ps
# after the flat mean clock arrival at SS, against 45.5 ps: one buffer
# takes about 22 ps of that back.
set skew_cell BUFx4f_ASAP7_75t_L
set skew_stages {a}
set skewed 0
set by_net [dict create]
foreach pin [get_pins -quiet {u_beat_fifo/g_select*/value*/CLK}] {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
}
if {![dict size $by_net]} {
    error "register_balance.tcl: no beat FIFO select flip-flops found"
}
dict for {net pins} $by_net {
    set first [get_cells -of_objects [lindex $pins 0]]
    lassign [[sta::sta_to_db_inst $first] getLocation] x y
    foreach stage $skew_stages {
        insert_buffer -buffer_cell $skew_cell -load_pins $pins \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name "select_skew_${skewed}_$stage" -net_name "select_skew_${skewed}_$stage"
    }
    incr skewed
}
estimate_parasitics -placement
set late {}
foreach pin [get_pins {u_beat_fifo/g_select*/value*/CLK}] {
    lappend late [get_property $pin arrival_max_rise]
}
puts [format "register_balance.tcl: %d select flip-flops behind %d buffer pairs, clocked %.1f to %.1f ps" \
    [llength $late] $skewed [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
