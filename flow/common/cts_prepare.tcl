# ----------------------------------------------------------------------------
# cts_prepare.tcl : clock wire model and SRAM clocks before the tree
# ----------------------------------------------------------------------------

# Clock wire model
# The platform estimates clock wires at about 51 ohm/um. The tree runs on
# M5 and above, so M5 (19 ohm/um) is the closer estimate for building it.
set_wire_rc -clock -layer M5

# Clock gates beside their flip-flops
# The placer puts a clock gate between its enable logic and its registers.
# Each gate moves to the middle of the flip-flops that it clocks, so that its
# subtree is short and its insertion close to that of an ungated leaf.
set block [ord::get_db_block]
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    if {$sinks == 0} {
        continue
    }
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    incr gates_moved
}
puts "cts_prepare.tcl: $gates_moved clock gates moved to their flip-flops"
if {$gates_moved} {
    detailed_placement
    check_placement
}

# SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of their registers. Their clock pins are taken off here and
# joined to a leaf of the register tree after it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        puts "cts_prepare.tcl: [$inst getName]/[[$iterm getMTerm] getName] off [$net getName]"
        lappend sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}

# The list is read back by the hook after the tree.
set ::sram_clock_pins $sram_clock_pins
