# ----------------------------------------------------------------------------
# cts_repair.tcl : SRAM clocks, constraints and repair after the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Leaf nets of the register tree
# The walk passes through tree buffers only, so a leaf behind a clock gate
# is never chosen.
proc register_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match BUF* $master_name]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match SDF* $master_name] || [string match DFF* $master_name]} {
                incr flops
            }
        }
        if {$flops && $net ne $root} {
            lappend leaves $net
        }
    }
    return $leaves
}

# SRAM clocks onto the register tree
# Each SRAM clock pin takes a buffer of its own, driven from the net that
# feeds the ungated leaf buffer nearest to it, so the SRAM is clocked with
# the registers around it, one buffer stage down like them. Joined to the
# leaf itself, the SRAM's clock pin loaded the leaf's registers: 60.75 ps of
# clock-pin slew at TT beside an SC-table SRAM (run port-route-15), and
# 81.0 ps beside the top's PN store in the configuration bridge's read
# registers (run top-route-05), against sign-off's 60 ps.
#
# SRAM_CLOCK_BUFFERS = macro gives all clock pins of one macro a single
# buffer, placed at the macro's pin rather than halfway to the leaf buffer.
# The top's register files have two clock pins each, 2 to 22 um from their
# leaf buffers, and with a buffer for each pin halfway there the two stood
# side by side with the leaf buffer: sign-off's worst VSS drop, 2.17% at
# sram_clkbuf_12 and 13 beside clkbuf_leaf_127_clk_regs (run top-route-06).
#
# SRAM_CLOCK_BUFFER_WEST moves each buffer that far west of its SRAM's clock
# pin. The SRAMs' pins face west, and the M5 strap pair beside a pin edge
# lies in the rows' halo with no vias down to the rails, so a buffer there
# draws its current along the rails from the next pair 5.4 um west. In the
# partition the SA-table SRAM's buffer, 2.3 um from its leaf buffer, carried
# sign-off's worst VSS drop (0.450%, run port-route-16); moved 2.7 um west
# and four rows down, the flow's own grid analysis read 1.26 mV at it
# against 2.22 mV, and 1.00 mV at the leaf buffer.
set per_macro [expr {[info exists ::env(SRAM_CLOCK_BUFFERS)] && $::env(SRAM_CLOCK_BUFFERS) eq "macro"}]
set buffer_west 0
if {[info exists ::env(SRAM_CLOCK_BUFFER_WEST)]} {
    set buffer_west [expr {round($::env(SRAM_CLOCK_BUFFER_WEST) * [$block getDbUnitsPerMicron])}]
}
set macro_nets [dict create]
set sram_buffers 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name root_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$per_macro && [dict exists $macro_nets $inst_name]} {
        $iterm connect [dict get $macro_nets $inst_name]
        puts "cts_repair.tcl: $inst_name/$pin_name on [[dict get $macro_nets $inst_name] getName] with the macro's other clock pins"
        continue
    }

    set best ""
    set best_distance 0
    foreach net [register_leaves [$block findNet $root_name]] {
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts_repair.tcl: no ungated leaf of $root_name for $inst_name/$pin_name"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set feed ""
    foreach leaf_iterm [$leaf_buffer getITerms] {
        if {[$leaf_iterm isInputSignal] && [$leaf_iterm getNet] ne "NULL"} {
            set feed [$leaf_iterm getNet]
        }
    }
    if {$feed eq ""} {
        error "cts_repair.tcl: leaf buffer [$leaf_buffer getName] has no input net"
    }

    # The buffer stands halfway between the leaf buffer and the SRAM pin,
    # or at the pin for one buffer a macro; detailed placement moves it onto
    # a free site.
    set name "sram_clkbuf_$sram_buffers"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block "clknet_$name"]
    $net setSigType CLOCK
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    if {$buffer_west} {
        $buffer setLocation [expr {round($pin_x) - $buffer_west}] [expr {round($pin_y)}]
    } elseif {$per_macro} {
        $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    } else {
        $buffer setLocation [expr {($leaf_x + round($pin_x)) / 2}] [expr {($leaf_y + round($pin_y)) / 2}]
    }
    if {$per_macro} {
        dict set macro_nets $inst_name $net
    }
    $buffer setPlacementStatus PLACED
    foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm isInputSignal]} {
            $buffer_iterm connect $feed
        } elseif {[$buffer_iterm isOutputSignal]} {
            $buffer_iterm connect $net
        }
    }
    $iterm connect $net
    incr sram_buffers
    puts "cts_repair.tcl: $inst_name/$pin_name on $name, fed from [$feed getName] beside\
        [$leaf_buffer getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from it"
}

# Constraints again, with the tree built
# Port budgets count from the mean clock arrival at the registers, which
# exists only now. The flow no longer holds the constraint file's name, so
# the project passes it as FLOW_SDC_FILE. The flow sources this hook inside
# a procedure, and the constraint file's own procedures need its variables
# at global level.
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC_FILE)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition clock pins and the boundary balance, at the top only. The
# constraints are read once more, since the mean arrival has moved.
source $::env(FLOW_COMMON)/partition_clocks.tcl
if {[llength $partitions]} {
    uplevel #0 [list source $::env(FLOW_SDC_FILE)]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# Ungated registers against gated ones, in the partition only
if {![llength $partitions]} {
    source $::env(FLOW_COMMON)/register_balance.tcl
    uplevel #0 [list source $::env(FLOW_SDC_FILE)]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Setup repair at both corners
repair_timing_helper -setup

# Buffer trees of the late inputs kept out of hold repair
# An input that arrives late in the cycle (HOLD_KEEP_INPUTS) also feeds a
# few registers through one or two gates. Hold repair would put its delay on
# the shared buffer tree, which every setup path of that input crosses, so
# the tree's nets are held fixed here and the delay goes on the short
# branches instead. grt_release.tcl frees the nets before global routing.
source $::env(FLOW_COMMON)/input_trees.tcl
if {[info exists ::env(HOLD_KEEP_INPUTS)]} {
    set kept_nets [input_tree_nets $::env(HOLD_KEEP_INPUTS)]
    foreach net $kept_nets {
        $net setDoNotTouch 1
    }
    puts "cts_repair.tcl: [llength $kept_nets] nets below $::env(HOLD_KEEP_INPUTS) kept out of hold repair"
}

# Hold repair at both corners
# The platform bars every cell of drive strength xp, the kit's delay cells
# (HB*) among them. Hold repair takes them again: on the same tree it needed
# 1,470 of them against 3,218 plain buffers.
unset_dont_use [get_lib_cells HB*]
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Clock tree, hold and repair buffers
global_connect
