# ----------------------------------------------------------------------------
# scan_stitch.tcl : stitch scan chains in placement order
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# Procedures
# ============================================================================

# Clock port behind a clock net, through buffers and clock gates
proc scan_clock_root {net} {
    set name [$net getName]
    if {[dict exists $::scan_clock_roots $name]} {
        return [dict get $::scan_clock_roots $name]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$root ne "" || ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set root [scan_clock_root [$input getNet]]
        }
    }
    dict set ::scan_clock_roots $name $root
    return $root
}

# Serpentine over bands, starting at the given corner. A band of eight rows
# comes near the shortest scan wire at the flip-flop density of both levels.
# Within a band, the flip-flops behind one clock gate follow each other,
# from where the first of them lies. Each gate gets a subtree of its own,
# whose arrival differs from its neighbours' by tens of picoseconds, and a
# scan path between two subtrees then needs hold buffers: with plain
# serpentine order, 3,872 beat FIFO scan inputs missed hold at FF.
proc scan_serpentine {insts from_north from_east} {
    set row [lindex [[ord::get_db_block] getRows] 0]
    set band [expr {8 * [[$row getSite] getHeight]}]
    set top -1
    set bottom -1
    foreach inst $insts {
        set y [lindex [$inst getLocation] 1]
        if {$top < 0 || $y > $top} {
            set top $y
        }
        if {$bottom < 0 || $y < $bottom} {
            set bottom $y
        }
    }
    set placed {}
    set group_start [dict create]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set index [expr {($from_north ? $top - $y : $y - $bottom) / $band}]
        set westward [expr {($index % 2 == 0) == $from_east}]
        set position [expr {$westward ? -$x : $x}]
        set gate [scan_clock_gate $inst]
        if {$gate ne ""} {
            set group "$index $gate"
            if {![dict exists $group_start $group] || $position < [dict get $group_start $group]} {
                dict set group_start $group $position
            }
        }
        lappend placed [list $index $position $gate $inst]
    }
    set keyed {}
    foreach item $placed {
        lassign $item index position gate inst
        set start [expr {$gate eq "" ? $position : [dict get $group_start "$index $gate"]}]
        lappend keyed [list $index $start $gate $position $inst]
    }
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 4}]
}

# Clock gate that drives a flip-flop's clock pin, or nothing
proc scan_clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# Synchronizer first stages (secy_sync and secy_reset_sync) by name
proc scan_first_stage {inst} {
    regexp {(^|[./])stage1([\\$\[]|$)} [$inst getName]
}

# Move the last element that is no first stage to the segment's end
proc scan_end_off_first_stage {segment} {
    set last [expr {[llength $segment] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![scan_first_stage [lindex $segment $index]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan_stitch.tcl: a segment holds only synchronizer first stages"
    }
    set inst [lindex $segment $index]
    return [concat [lreplace $segment $index $index] [list $inst]]
}

proc scan_new_net {} {
    incr ::scan_net_count
    return [odb::dbNet_create [ord::get_db_block] "scan_net_$::scan_net_count"]
}

# Net that carries an element's scan output
proc scan_output_net {inst} {
    set pin [$inst findITerm QN]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm Q]
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [scan_new_net]
        $pin connect $net
    }
    return $net
}

# Net behind a scan input port, after its port buffer if it has one
proc scan_source_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            set net [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

# Move a scan output from its old net to the chain's last output. The RTL
# ties unstitched outputs low, and a shared tie keeps its other loads.
proc scan_drive_output {old_net new_net} {
    set tie ""
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set tie [$iterm getInst]
        }
    }
    foreach iterm [$old_net getITerms] {
        if {$tie eq "" && ![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $new_net
        }
    }
    foreach bterm [$old_net getBTerms] {
        $bterm disconnect
        $bterm connect $new_net
    }

    if {$tie ne "" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
}

# Lockup latch, transparent while the launching clock is low
proc scan_lockup {name input_net clock_net vt x y} {
    set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt]
    set latch [odb::dbInst_create [ord::get_db_block] $master $name]
    [$latch findITerm D] connect $input_net
    [$latch findITerm CLK] connect $clock_net
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $latch
}

# Join flip-flops in order and return the net of the last scan output
proc scan_connect {elements input_net} {
    foreach inst $elements {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $input_net
        set input_net [scan_output_net $inst]
    }
    return $input_net
}

# Threshold flavour of a cell
proc scan_vt {inst} {
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
    return $vt
}

# Port at the end of a chain of buffers, towards the driver or the loads
proc scan_port {net upstream} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [$iterm isOutputSignal] != $upstream} {
                continue
            }
            set next [[$inst findITerm [expr {$upstream ? "A" : "Y"}]] getNet]
        }
        set net $next
    }
    return ""
}

# ============================================================================
# Scan flip-flops and ports
# ============================================================================

set ::scan_clock_roots [dict create]
set ::scan_net_count 0

set scan_clocks {}
if {[info exists ::env(SCAN_CLOCKS)]} {
    set scan_clocks $::env(SCAN_CLOCKS)
}

set flops {}
set clock_flops [dict create]
set excluded 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
        continue
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {[llength $scan_clocks] > 0 && $root ni $scan_clocks} {
        incr excluded
        continue
    }
    # A falling-edge flip-flop would take the same bit as a rising-edge
    # neighbour ahead of it, so it needs an order of its own.
    if {[string match SDFL* [[$inst getMaster] getName]]} {
        error "scan_stitch.tcl: falling-edge scan flip-flop [$inst getName] is not handled"
    }
    lappend flops $inst
    dict lappend clock_flops $root $inst
}

set chain_count 0
set port_x 0
set port_y 0
while {[set bterm [$block findBTerm "scan_in\[$chain_count\]"]] ne "NULL"} {
    if {[$block findBTerm "scan_out\[$chain_count\]"] eq "NULL"} {
        error "scan_stitch.tcl: scan_in\[$chain_count\] has no scan_out"
    }
    set box [$bterm getBBox]
    set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {$port_y + ([$box yMin] + [$box yMax]) / 2}]
    incr chain_count
}
if {$chain_count == 0} {
    error "scan_stitch.tcl: no scan_in ports"
}
set core [$block getCoreArea]
set from_north [expr {$port_y / $chain_count > ([$core yMin] + [$core yMax]) / 2}]
set from_east [expr {$port_x / $chain_count > ([$core xMin] + [$core xMax]) / 2}]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm {scan_out[0]}] ne "NULL"} {
        lappend partitions [list [[$inst getBBox] yMin] $inst]
    }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]

puts "scan_stitch.tcl: [llength $flops] scan flip-flops on [dict keys $clock_flops],\
      $excluded left off, $chain_count scan ports, [llength $partitions] partitions"

set description {}
set lengths {}

if {[llength $partitions] == 0} {

    # ========================================================================
    # Partition: whole chains and one short segment
    # ========================================================================

    set length $::env(SCAN_CHAIN_LENGTH)
    set segment [expr {[llength $flops] - ($chain_count - 1) * $length}]
    if {$segment < 1 || $segment > $length} {
        error "scan_stitch.tcl: [llength $flops] flip-flops leave a segment of $segment\
               beside [expr {$chain_count - 1}] chains of $length"
    }

    # The short segment starts at the scan ports' corner and faces the top.
    set order [scan_serpentine $flops $from_north $from_east]
    set chains [dict create [expr {$chain_count - 1}] [lrange $order 0 [expr {$segment - 1}]]]
    for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
        set first [expr {$segment + $chain * $length}]
        dict set chains $chain [lrange $order $first [expr {$first + $length - 1}]]
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set elements [scan_end_off_first_stage [dict get $chains $chain]]
        set input [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        set last_net [scan_connect $elements [scan_source_net $input]]
        scan_drive_output [$output getNet] $last_net

        set kind [expr {$chain == $chain_count - 1 ? "segment" : "whole"}]
        lappend lengths [llength $elements]
        lappend description "chain $chain [$input getName] [$output getName] $kind [llength $elements]"
        foreach inst $elements {
            lappend description "  flop [$inst getName]"
        }
    }

} else {

    # ========================================================================
    # Top: partition segments joined to runs of the top's flip-flops
    # ========================================================================

    set partition_chains [dict create]
    set partition_flops 0
    set stream [open $::env(SCAN_PARTITION_CHAINS)]
    while {[gets $stream line] >= 0} {
        if {[regexp {^chain (\d+) \S+ \S+ (\w+) (\d+)$} $line -> chain kind count]} {
            dict set partition_chains $chain [list $kind $count]
            incr partition_flops $count
        }
    }
    close $stream

    set total [expr {[llength $partitions] * $partition_flops + [llength $flops]}]
    set mean [expr {double($total) / $chain_count}]

    # Each run is as long as the mean less its partition segment. Clock
    # domains follow one another, the largest last, so each change of domain
    # costs one lockup latch and the chains leave the top on the main clock,
    # which times the scan ports.
    set runs {}
    set targets {}
    foreach macro $partitions {
        dict for {chain entry} $partition_chains {
            lassign $entry kind count
            if {$kind eq "segment"} {
                lappend runs [list $macro $chain $count]
                lappend targets [expr {$mean - $count}]
            }
        }
    }
    set domains {}
    dict for {root insts} $clock_flops {
        lappend domains [list [llength $insts] $root]
    }
    set order {}
    foreach domain [lsort -integer -index 0 $domains] {
        lappend order {*}[scan_serpentine [dict get $clock_flops [lindex $domain 1]] 0 $from_east]
    }

    set scale [expr {[llength $flops] / [tcl::mathop::+ {*}$targets]}]
    set cut 0
    set sum 0.0
    foreach run $runs target $targets {
        lassign $run macro chain count
        set sum [expr {$sum + $target * $scale}]
        set next [expr {round($sum)}]
        set elements [lrange $order $cut [expr {$next - 1}]]
        set cut $next

        # Partition segment into a lockup latch
        set macro_pin [$macro findITerm "scan_out\[$chain\]"]
        set old_net [$macro_pin getNet]
        set top_out [scan_port $old_net 0]
        set top_in [scan_port [[$macro findITerm "scan_in\[$chain\]"] getNet] 1]
        regexp {\[(\d+)\]} $top_in -> index
        set join_net [scan_new_net]
        $macro_pin disconnect
        $macro_pin connect $join_net

        # The latch stands beside the first flip-flop of its run, among the
        # top's registers, so that the tree builder gives it an ordinary
        # leaf. Beside an outer partition's scan output it stood alone in
        # the channel and took a branch of the trunk (236 ps of slew at SS).
        lassign [[lindex $elements 0] getLocation] x y
        set latch [scan_lockup "scan_lockup_${index}_0" $join_net \
                       [[$macro findITerm clk] getNet] L $x $y]
        set net [scan_output_net $latch]
        set items [list "  partition [$macro getName] $chain $count" "  latch [$latch getName]"]

        # Runs of one clock each, a lockup latch between them
        set segments {}
        set previous ""
        foreach inst $elements {
            set root [scan_clock_root [[$inst findITerm CLK] getNet]]
            if {$root ne $previous} {
                lappend segments {}
                set previous $root
            }
            lset segments end [concat [lindex $segments end] [list $inst]]
        }
        set launch ""
        set latch_count 1
        foreach segment $segments {
            if {$launch ne ""} {
                lassign [$launch getLocation] x y
                set latch [scan_lockup "scan_lockup_${index}_$latch_count" $net \
                               [[$launch findITerm CLK] getNet] [scan_vt $launch] $x $y]
                set net [scan_output_net $latch]
                lappend items "  latch [$latch getName]"
                incr latch_count
            }
            set segment [scan_end_off_first_stage $segment]
            set net [scan_connect $segment $net]
            set launch [lindex $segment end]
            foreach inst $segment {
                lappend items "  flop [$inst getName]"
            }
        }
        scan_drive_output $old_net $net

        lappend lengths [expr {$count + [llength $elements]}]
        lappend description "chain $index $top_in $top_out mixed [lindex $lengths end]"
        lappend description {*}$items
    }

    # Whole partition chains pass straight through the top
    foreach macro $partitions {
        dict for {chain entry} $partition_chains {
            lassign $entry kind count
            if {$kind ne "whole"} {
                continue
            }
            set top_in [scan_port [[$macro findITerm "scan_in\[$chain\]"] getNet] 1]
            set top_out [scan_port [[$macro findITerm "scan_out\[$chain\]"] getNet] 0]
            regexp {\[(\d+)\]} $top_in -> index
            lappend lengths $count
            lappend description "chain $index $top_in $top_out whole $count"
            lappend description "  partition [$macro getName] $chain $count"
        }
    }
}

# ============================================================================
# Port buffers
# ============================================================================

# The flow buffers ports before global placement, while the scan ports are
# still unconnected or tied. A scan port that now meets a flip-flop or a
# latch gets a buffer of its own at the port, of the same cell as the
# flow's input buffers.
set port_buffer ""
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set port_buffer [[[lindex $loads 0] getInst] getMaster]
        break
    }
}
if {$port_buffer eq ""} {
    error "scan_stitch.tcl: no port buffer found to copy"
}

set buffered 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
    }

    # The port keeps the net that bears its name, because the netlist writer
    # names a port's net after the port, and the buffer's inner side gets
    # the new net. Done the other way round, the netlist tied the buffer's
    # output to its own input port.
    set buffer [odb::dbInst_create $block $port_buffer "scan_port_buffer_$buffered"]
    set inner_net [odb::dbNet_create $block "scan_port_net_$buffered"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner_net
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $inner_net
            }
        }
        set driver [$net getFirstOutput]
        $driver disconnect
        $driver connect $inner_net
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
}
puts "scan_stitch.tcl: $buffered scan ports buffered with [$port_buffer getName]"

# ============================================================================
# Supplies, chain table and description
# ============================================================================

global_connect

set chains [llength $lengths]
if {$chains != $chain_count} {
    error "scan_stitch.tcl: $chains chains stitched for $chain_count scan ports"
}
set counts [dict create]
foreach length $lengths {
    dict incr counts $length
}
set table [lmap {length count} [lsort -stride 2 -integer -decreasing -index 0 $counts] {
    string cat "$count of $length"
}]
puts "scan_stitch.tcl: $chains chains, [join $table {, }] flip-flops"

# Every chain of the top must lie within 5% of the mean.
if {[llength $partitions] > 0} {
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $chains}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts [format "scan_stitch.tcl: mean %.1f, shortest %+.1f%%, longest %+.1f%%" $mean \
              [expr {100.0 * ($shortest - $mean) / $mean}] [expr {100.0 * ($longest - $mean) / $mean}]]
    if {$shortest < 0.95 * $mean || $longest > 1.05 * $mean} {
        error "scan_stitch.tcl: chain lengths $shortest to $longest lie beyond 5% of $mean"
    }
}

set stream [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $stream "# chain INDEX SCAN_IN SCAN_OUT KIND FLIP-FLOPS, then its elements from scan_in"
puts $stream "# Each flip-flop passes QN to the next scan input, so a chain inverts once per flip-flop."
foreach line $description {
    puts $stream $line
}
close $stream
