# ----------------------------------------------------------------------------
# route_eco.tcl : threshold swaps on the routed partition
# ----------------------------------------------------------------------------

# The kit's three threshold flavours of a cell share its footprint and pin
# shapes and differ only in the implant layer, so a swap changes no wire.
# The routed nets stay exactly as the detailed router left them, and no
# incremental route runs. Pins near their slew limit get a faster driver,
# setup misses at SS take faster flavours and hold misses at FF slower
# ones, each only where the other check keeps its margin. The stage runs
# ahead of filler placement.

set block [ord::get_db_block]

# ============================================================================
# Parasitics and constraints
# ============================================================================

# The parasitics are extracted in a session of their own. extract_parasitics
# rewrites the nets' wires in the database (2,774,771 wire entries became
# 518,375 in run port-route-14), and a database written after it lost the
# router's patches and short segments: sign-off then found 14,420 M2
# minimum-area and 7,960 corner-spacing faults and nine shapes missing from
# the GDS. The constraints are read again between two reads of the
# parasitics, since their port budgets count from the mean register clock
# arrival and their loads are timed right only once the parasitics are read
# after them.
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set extract_script $::env(RESULTS_DIR)/5_2_route_eco_extract.tcl
set script [open $extract_script w]
puts $script "read_db $::env(RESULTS_DIR)/5_2_route.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $eco_spef"
close $script
file delete $eco_spef
exec openroad -no_splash -exit -threads $::env(NUM_CORES) $extract_script >@ stdout 2>@ stderr
if {![file exists $eco_spef]} {
    error "route_eco.tcl: extraction wrote no $eco_spef"
}
read_spef $eco_spef

set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC_FILE)]
set_propagated_clock [all_clocks]
read_spef $eco_spef

# ============================================================================
# Settings
# ============================================================================

set setup_target  5.0
set hold_target   5.0
set hold_guard    15.0
set setup_guard   25.0
set slvt_max_pct  30.0
set round_limit   8
set path_limit    400
# Pins whose slew at the slow corner lies within this margin of their limit
# get a faster driver. Sign-off read the worst beat FIFO scan input 0.04 ps
# from this session's figure in run port-route-14, so the margin is for the
# last swap's own effect on its neighbours, not for the extraction.
set slew_margin   20.0
set slew_report_count 4000
# A round that costs the other check more than this is undone
set round_tolerance 1.0

set flavours {R L SL}

# ============================================================================
# Helpers
# ============================================================================

proc eco_flavour {master_name} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour]} {
        return [list $stem $flavour]
    }
    return {}
}

proc eco_logic_counts {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}

# Driver instances on the data paths to the given endpoints, worst first.
# A path's pins begin with its clock network, whose buffers and clock gates
# are left alone: in the first run of this stage on port-route-15, a hold
# round slowed clock buffers ahead of the register that the port budgets
# count from, every input path moved with it, and setup fell from -8.7 to
# -22.9 ps (the guard undid the round).
proc eco_path_drivers {path_ends} {
    # The pins are gathered first, and nothing else is asked of the timer
    # until all are: a query that searches the clock network (the
    # pin's clocks) between two paths stopped the timer with an assertion.
    set path_pins {}
    foreach path_end $path_ends {
        lappend path_pins {*}[[$path_end path] pins]
    }
    set seen [dict create]
    set drivers {}
    foreach pin $path_pins {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        if {[llength [get_property $pin clocks]]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set inst_name [$inst getName]
        if {[dict exists $seen $inst_name]} {
            continue
        }
        dict set seen $inst_name 1
        lappend drivers [list $inst $pin]
    }
    return $drivers
}

# The timer updates a swapped cell's delays incrementally. In run
# port-route-14 and in the first run of this slew stage it then read setup
# at -1,392.7 and -1,652.0 ps after one round and about -3 ps after the
# next, and once it crashed in the following path search (signal 11 in
# sta::Path::vertex). Every round therefore ends by invalidating all delays,
# so that the next query times the whole design afresh.
proc eco_retime {} {
    sta::delays_invalid
}

# Undoes a round's swaps: each entry is an instance and its master before
proc eco_undo {swaps} {
    foreach swap [lreverse $swaps] {
        lassign $swap inst master
        if {![$inst swapMaster $master]} {
            error "route_eco.tcl: cannot restore [$inst getName] to [$master getName]"
        }
    }
    eco_retime
}

# Pins within the margin of their slew limit at any corner, parsed from the
# timer's own report of the worst pins. Every line of the report must parse;
# a report that fills the count may hide more pins and stops the stage.
proc eco_slew_pins {margin count} {
    sta::redirect_string_begin
    set failed [catch {report_check_types -max_slew -max_count $count} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "route_eco.tcl: slew report failed: $message"
    }
    if {![regexp -line {^max slew$} $text]} {
        error "route_eco.tcl: slew report has no max slew section"
    }
    set pins {}
    set rows 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line]
            || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
            || [regexp {^(Corner|Scene):\s*\S+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)(\s+\((VIOLATED|MET)\))?$} $line \
                -> name limit slew slack]} {
            error "route_eco.tcl: slew report line not understood: $line"
        }
        incr rows
        if {$slack < $margin} {
            lappend pins [list $name $slew $limit]
        }
    }
    if {$rows >= $count && [llength $pins] == $rows} {
        error "route_eco.tcl: all $rows reported pins are within the slew margin; raise the count"
    }
    return $pins
}

# After a round, the other check may not lose more than the tolerance below
# both its value before the round and its target. Otherwise the worst path
# of that check is printed, for the record, and the round is undone. In run
# port-route-14 the stage read setup at -1,392.7 ps after a hold round and
# -3.2 ps after the next, which no swap of a few hundred ps explains.
# It returns whether the round was undone and the change in the SLVT count
# that undoing made. Hook scripts are sourced inside a procedure, so the
# counts travel by value.
proc eco_guard {label min_max before now target tolerance swaps} {
    if {$now >= $before - $tolerance || $now >= $target} {
        return [list 0 0 {}]
    }
    set check [expr {$min_max eq "max" ? "setup" : "hold"}]
    puts [format "route_eco.tcl: %s took %s from %.1f to %.1f ps; its worst path:" \
        $label $check $before $now]
    report_checks -path_delay $min_max -format full_clock_expanded -fields {slew cap input_pins} -digits 1
    set slvt_change 0
    foreach swap $swaps {
        lassign $swap inst master
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr slvt_change -1
        }
        if {[string match *_SL [$master getName]]} {
            incr slvt_change
        }
    }
    eco_undo $swaps
    return [list 1 $slvt_change [eco_report "$label undone ([llength $swaps] swaps),"]]
}

# Prints and returns the worst setup and hold slack. Each round starts from
# the figures of the last report: an extra hold query between a report and
# the next path search crashed the timer in a test of this stage (signal 11
# in sta::Path::vertex).
proc eco_report {label} {
    set setup [worst_slack -max]
    set tns [total_negative_slack -max]
    set hold [worst_slack -min]
    puts [format "route_eco.tcl: %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $label $setup $tns $hold]
    return [list $setup $hold]
}

# ============================================================================
# Setup: faster flavours
# ============================================================================

set last [eco_report "before"]
lassign [eco_logic_counts $block] cell_count slvt_count
set faster_count 0
set slower_count 0

# ============================================================================
# Slew: faster drivers
# ============================================================================

# The scan stitch joins some flip-flops of a clock gate's group that lie up
# to 60 um apart in one row, and an SDFHx1 output then drives the routed
# wire (25 fF) to the next scan input with a slew over the limit (361 ps
# against 320 at SS in run port-route-14; the global-route estimate read
# them under it). A faster flavour of the driver, same footprint and pins,
# drives the same wire harder. Hold at the driver's output keeps its guard,
# as in the setup rounds below. A pin whose driver is already SLVT, or is
# a port, is listed and left.

set slew_faster 0
set slew_swapped [dict create]
for {set round 0} {$round < 3} {incr round} {
    set near [eco_slew_pins $slew_margin $slew_report_count]
    puts [format "route_eco.tcl: slew round %d, %d pins within %.0f ps of their limit" \
        $round [llength $near] $slew_margin]
    if {![llength $near]} {
        break
    }
    set done [dict create]
    set swapped 0
    foreach entry $near {
        lassign $entry name slew limit
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            # A port: its driver is outside the partition
            puts "route_eco.tcl: slew $name [format %.1f $slew] ps (limit $limit), a port, left"
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        if {$driver eq ""} {
            puts "route_eco.tcl: slew $name [format %.1f $slew] ps (limit $limit), driven by a port, left"
            continue
        }
        if {[llength [get_property $driver clocks]]} {
            puts "route_eco.tcl: slew $name [format %.1f $slew] ps (limit $limit), a clock net, left"
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set inst_name [$inst getName]
        if {[dict exists $done $inst_name]} {
            continue
        }
        dict set done $inst_name 1
        set parts [eco_flavour [[$inst getMaster] getName]]
        if {![llength $parts]} {
            puts "route_eco.tcl: slew $name [format %.1f $slew] ps, driver $inst_name has no flavours, left"
            continue
        }
        lassign $parts stem flavour
        set rank [lsearch $flavours $flavour]
        if {$rank == [llength $flavours] - 1} {
            puts "route_eco.tcl: slew $name [format %.1f $slew] ps, driver $inst_name already SLVT, left"
            continue
        }
        if {[get_property $driver slack_min] < $hold_guard} {
            puts "route_eco.tcl: slew $name [format %.1f $slew] ps, driver $inst_name within the hold guard, left"
            continue
        }
        set next [lindex $flavours [expr {$rank + 1}]]
        if {$next eq "SL" && 100.0 * ($slvt_count + 1) / $cell_count > $slvt_max_pct} {
            puts "route_eco.tcl: slew $name [format %.1f $slew] ps, SLVT share reached, left"
            continue
        }
        set master [[ord::get_db] findMaster "$stem$next"]
        if {$master eq "NULL" || ![$inst swapMaster $master]} {
            continue
        }
        dict set slew_swapped $inst_name 1
        if {$next eq "SL"} {
            incr slvt_count
        }
        incr swapped
    }
    incr slew_faster $swapped
    eco_retime
    set last [eco_report "slew round $round, $swapped faster,"]
    if {!$swapped} {
        break
    }
}
set near [eco_slew_pins $slew_margin $slew_report_count]
puts [format "route_eco.tcl: %d drivers faster for slew, %d pins still within %.0f ps of their limit" \
    $slew_faster [llength $near] $slew_margin]
foreach entry $near {
    lassign $entry name slew limit
    puts [format "route_eco.tcl: slew left at %s: %.1f ps (limit %s)" $name $slew $limit]
}

for {set round 0} {$round < $round_limit} {incr round} {
    set path_ends [find_timing_paths -path_delay max -group_path_count $path_limit \
        -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack]
    if {![llength $path_ends]} {
        break
    }

    lassign $last setup_before hold_before
    set swaps {}
    set swapped 0
    foreach driver [eco_path_drivers $path_ends] {
        lassign $driver inst pin
        set parts [eco_flavour [[$inst getMaster] getName]]
        if {![llength $parts]} {
            continue
        }
        lassign $parts stem flavour
        set rank [lsearch $flavours $flavour]
        if {$rank == [llength $flavours] - 1} {
            continue
        }

        # Hold at the driver's output keeps its guard
        if {[get_property $pin slack_min] < $hold_guard} {
            continue
        }
        set next [lindex $flavours [expr {$rank + 1}]]
        if {$next eq "SL" && 100.0 * ($slvt_count + 1) / $cell_count > $slvt_max_pct} {
            continue
        }
        set master [[ord::get_db] findMaster "$stem$next"]
        set before_master [$inst getMaster]
        if {$master eq "NULL" || ![$inst swapMaster $master]} {
            continue
        }
        lappend swaps [list $inst $before_master]
        if {$next eq "SL"} {
            incr slvt_count
        }
        incr swapped
    }
    eco_retime
    set last [eco_report "setup round $round, $swapped faster,"]
    lassign [eco_guard "setup round $round" min $hold_before [lindex $last 1] $hold_target $round_tolerance $swaps] \
        undone slvt_change after_undo
    incr slvt_count $slvt_change
    if {$undone} {
        set last $after_undo
        break
    }
    incr faster_count $swapped
    if {!$swapped} {
        break
    }
}

# ============================================================================
# Setup: capture clock leaves one flavour slower (useful skew)
# ============================================================================

# What is left after the data paths' swaps is out_ready into the output
# register: the input arrives 630 ps after the clock of the register that the
# port budgets count from, and the lanes' clock leaves come 38 to 43 ps
# before that register (266 against 309 ps at SS in run port-route-16), so
# the capture edge is that much earlier than the budget assumes. A leaf
# buffer driving a failing capture register takes the next slower flavour of
# its footprint: its sinks are clocked about 9 ps later at SS (5 ps at FF),
# and no wire changes. A leaf is kept only if every register it clocks still
# meets setup from its outputs by the setup guard and hold at its inputs by
# the hold target; a leaf that clocks the budgets' reference register, a
# macro or a clock gate is left; the tree builder's dummy loads count as
# no register. In run port-route-17, on port-route-16's route, 37 leaves
# took the stage's setup from -9.4 to -0.9 ps (TNS -316.2 to -2.3 ps) with
# hold unchanged at +5.4 ps; two were restored for hold (4.7 and 4.4 ps).

# The constraints keep the words of at_mean_arrival for clk in ::outside
# (partition) or ::at_clk (top).
proc eco_reference_pin {} {
    set words ""
    foreach name {::outside ::at_clk} {
        if {[info exists $name]} {
            set words [set $name]
            break
        }
    }
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
        error "route_eco.tcl: the port budgets name no reference pin ($words)"
    }
    return [get_full_name [lindex $words [expr {$index + 1}]]]
}

# The clock pin's driver of each endpoint's register, gathered before any
# other query (see eco_path_drivers)
proc eco_capture_cells {path_ends} {
    set pins {}
    foreach path_end $path_ends {
        lappend pins [$path_end pin]
    }
    set cells [dict create]
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        dict set cells [get_full_name $cell] $cell
    }
    return $cells
}

proc eco_clock_driver {cell} {
    set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
    if {[llength $clock_pins] != 1} {
        return ""
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pins] -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    return [get_cells -of_objects $driver]
}

# Worst setup slack from a cell's outputs and worst hold slack at its data
# inputs
proc eco_cell_margins {cell} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            set value [get_property $pin slack_max]
            if {$value ne "" && $value < $setup} {
                set setup $value
            }
        } elseif {$direction eq "input" && ![get_property $pin is_clock]} {
            set value [get_property $pin slack_min]
            if {$value ne "" && $value < $hold} {
                set hold $value
            }
        }
    }
    return [list $setup $hold]
}

set slower_flavours {SL L R}
set reference_pin [eco_reference_pin]
set leaf_count 0
for {set round 0} {$round < 2} {incr round} {
    lassign $last setup_before hold_before
    if {$setup_before >= $setup_target} {
        break
    }
    set path_ends [find_timing_paths -path_delay max -group_path_count $path_limit \
        -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack]
    set leaves [dict create]
    dict for {name cell} [eco_capture_cells $path_ends] {
        set driver [eco_clock_driver $cell]
        if {$driver ne ""} {
            dict set leaves [get_full_name $driver] $driver
        }
    }
    set swaps {}
    set leaf_sinks [dict create]
    dict for {name driver} $leaves {
        set inst [sta::sta_to_db_inst $driver]
        set master_name [[$inst getMaster] getName]
        if {![string match BUF* $master_name]} {
            continue
        }
        set parts [eco_flavour $master_name]
        if {![llength $parts]} {
            continue
        }
        lassign $parts stem flavour
        set rank [lsearch $slower_flavours $flavour]
        if {$rank < 0 || $rank == [llength $slower_flavours] - 1} {
            continue
        }
        set sinks {}
        set usable 1
        set reason ""
        foreach sink [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]] -filter "direction == input"] {
            if {[get_full_name $sink] eq $reference_pin} {
                set usable 0
                set reason "the budgets' reference register"
                break
            }
            set sink_cell [get_cells -of_objects $sink]
            set sink_inst [sta::sta_to_db_inst $sink_cell]
            set sink_master [$sink_inst getMaster]
            # The tree builder's dummy loads (an inverter whose output
            # drives nothing) carry no path
            if {![$sink_master isSequential] && ![$sink_master isBlock]} {
                set open 1
                foreach out [get_pins -of_objects $sink_cell -filter "direction == output"] {
                    set out_net [get_nets -quiet -of_objects $out]
                    if {[llength $out_net] && [llength [get_pins -quiet -of_objects $out_net -filter "direction == input"]]} {
                        set open 0
                    }
                }
                if {$open} {
                    continue
                }
            }
            if {[$sink_master isBlock] || ![$sink_master isSequential]
                || [string match ICG* [$sink_master getName]]} {
                set usable 0
                set reason "[get_full_name $sink] ([$sink_master getName])"
                break
            }
            lappend sinks $sink_cell
        }
        if {!$usable || ![llength $sinks]} {
            puts "route_eco.tcl: leaf $name left: it clocks [expr {$reason eq "" ? "no register" : $reason}]"
            continue
        }
        set master [[ord::get_db] findMaster "$stem[lindex $slower_flavours [expr {$rank + 1}]]"]
        set before_master [$inst getMaster]
        if {$master eq "NULL" || ![$inst swapMaster $master]} {
            continue
        }
        lappend swaps [list $inst $before_master]
        dict set leaf_sinks [$inst getName] $sinks
    }
    if {![llength $swaps]} {
        break
    }
    eco_retime
    # A leaf whose registers lose their margins is restored
    set kept {}
    set undo {}
    foreach swap $swaps {
        lassign $swap inst master
        set worst_setup 1e9
        set worst_hold 1e9
        foreach sink [dict get $leaf_sinks [$inst getName]] {
            lassign [eco_cell_margins $sink] setup hold
            set worst_setup [expr {min($worst_setup, $setup)}]
            set worst_hold [expr {min($worst_hold, $hold)}]
        }
        if {$worst_setup < $setup_guard || $worst_hold < $hold_target} {
            puts [format "route_eco.tcl: leaf %s restored: its registers' setup from outputs %.1f ps, hold %.1f ps" \
                [$inst getName] $worst_setup $worst_hold]
            lappend undo $swap
        } else {
            puts [format "route_eco.tcl: leaf %s to %s: its registers' setup from outputs %.1f ps, hold %.1f ps" \
                [$inst getName] [[$inst getMaster] getName] $worst_setup $worst_hold]
            lappend kept $swap
        }
    }
    if {[llength $undo]} {
        eco_undo $undo
    }
    eco_retime
    set last [eco_report "leaf round $round, [llength $kept] slower,"]
    lassign [eco_guard "leaf round $round" min $hold_before [lindex $last 1] $hold_target $round_tolerance $kept] \
        undone slvt_change after_undo
    if {$undone} {
        set last $after_undo
        break
    }
    incr leaf_count [llength $kept]
    if {![llength $kept]} {
        break
    }
}
puts "route_eco.tcl: $leaf_count capture clock leaves one flavour slower"

# ============================================================================
# Setup: capture registers one flavour faster
# ============================================================================

# A faster flip-flop needs less setup time (20.4 against 24.2 ps at SS for
# SDFHx1 SLVT against LVT) and launches earlier. A register that still
# misses the setup target takes it if hold at its inputs and from its
# outputs keeps the hold target; the others are restored.
# In run port-route-17, 45 flip-flops took setup from -0.9 to +2.1 ps,
# and one was restored for hold.
set flop_count 0
for {set round 0} {$round < 2} {incr round} {
    lassign $last setup_before hold_before
    if {$setup_before >= $setup_target} {
        break
    }
    set path_ends [find_timing_paths -path_delay max -group_path_count $path_limit \
        -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack]
    set swaps {}
    set swapped_cells [dict create]
    dict for {name cell} [eco_capture_cells $path_ends] {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        set parts [eco_flavour [$master getName]]
        if {![llength $parts]} {
            continue
        }
        lassign $parts stem flavour
        set rank [lsearch $flavours $flavour]
        if {$rank == [llength $flavours] - 1} {
            continue
        }
        set next [lindex $flavours [expr {$rank + 1}]]
        if {$next eq "SL" && 100.0 * ($slvt_count + 1) / $cell_count > $slvt_max_pct} {
            continue
        }
        set faster [[ord::get_db] findMaster "$stem$next"]
        if {$faster eq "NULL" || ![$inst swapMaster $faster]} {
            continue
        }
        lappend swaps [list $inst $master]
        dict set swapped_cells [$inst getName] $cell
        if {$next eq "SL"} {
            incr slvt_count
        }
    }
    if {![llength $swaps]} {
        break
    }
    eco_retime
    set kept {}
    set undo {}
    foreach swap $swaps {
        lassign $swap inst master
        set cell [dict get $swapped_cells [$inst getName]]
        set hold 1e9
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
                continue
            }
            set value [get_property $pin slack_min]
            if {$value ne "" && $value < $hold} {
                set hold $value
            }
        }
        if {$hold < $hold_target} {
            lappend undo $swap
            if {[string match *_SL [[$inst getMaster] getName]]} {
                incr slvt_count -1
            }
        } else {
            lappend kept $swap
        }
    }
    puts "route_eco.tcl: flop round $round, [llength $kept] faster, [llength $undo] restored for hold"
    if {[llength $undo]} {
        eco_undo $undo
    }
    eco_retime
    set last [eco_report "flop round $round, [llength $kept] faster,"]
    lassign [eco_guard "flop round $round" min $hold_before [lindex $last 1] $hold_target $round_tolerance $kept] \
        undone slvt_change after_undo
    incr slvt_count $slvt_change
    if {$undone} {
        set last $after_undo
        break
    }
    incr flop_count [llength $kept]
    incr faster_count [llength $kept]
    if {![llength $kept]} {
        break
    }
}
puts "route_eco.tcl: $flop_count capture registers one flavour faster"

# ============================================================================
# Hold: slower flavours
# ============================================================================

for {set round 0} {$round < $round_limit} {incr round} {
    set path_ends [find_timing_paths -path_delay min -group_path_count $path_limit \
        -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack]
    if {![llength $path_ends]} {
        break
    }

    lassign $last setup_before hold_before
    set swaps {}
    set swapped 0
    foreach driver [eco_path_drivers $path_ends] {
        lassign $driver inst pin
        set parts [eco_flavour [[$inst getMaster] getName]]
        if {![llength $parts]} {
            continue
        }
        lassign $parts stem flavour
        set rank [lsearch $flavours $flavour]
        if {$rank == 0} {
            continue
        }

        # A driver made faster for slew stays so
        if {[dict exists $slew_swapped [$inst getName]]} {
            continue
        }

        # Setup through the driver keeps its guard
        if {[get_property $pin slack_max] < $setup_guard} {
            continue
        }
        set master [[ord::get_db] findMaster "$stem[lindex $flavours [expr {$rank - 1}]]"]
        set before_master [$inst getMaster]
        if {$master eq "NULL" || ![$inst swapMaster $master]} {
            continue
        }
        lappend swaps [list $inst $before_master]
        if {$flavour eq "SL"} {
            incr slvt_count -1
        }
        incr swapped
    }
    eco_retime
    set last [eco_report "hold round $round, $swapped slower,"]
    lassign [eco_guard "hold round $round" max $setup_before [lindex $last 0] $setup_target $round_tolerance $swaps] \
        undone slvt_change after_undo
    incr slvt_count $slvt_change
    if {$undone} {
        set last $after_undo
        break
    }
    incr slower_count $swapped
    if {!$swapped} {
        break
    }
}

puts [format "route_eco.tcl: %d cells faster, %d slower, SLVT %.2f%% of %d cells" \
    $faster_count $slower_count [expr {100.0 * $slvt_count / $cell_count}] $cell_count]
set last [eco_report "after"]
set over 0
foreach entry [eco_slew_pins 0.0 $slew_report_count] {
    lassign $entry name slew limit
    puts [format "route_eco.tcl: slew over the limit at %s: %.1f ps (limit %s)" $name $slew $limit]
    incr over
}
puts "route_eco.tcl: $over pins over their slew limit after the stage"
