# ----------------------------------------------------------------------------
# route_eco.tcl : threshold swaps on the routed partition
# ----------------------------------------------------------------------------

# The kit's three threshold flavours of a cell share its footprint and pin
# shapes and differ only in the implant layer, so a swap changes no wire.
# The routed nets stay exactly as the detailed router left them, and no
# incremental route runs. Setup misses at SS take faster flavours and hold
# misses at FF slower ones, each only where the other check keeps its
# margin. The stage runs ahead of filler placement.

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

# Driver instances on the paths to the given endpoints, worst first
proc eco_path_drivers {path_ends} {
    set seen [dict create]
    set drivers {}
    foreach path_end $path_ends {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} {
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
    }
    return $drivers
}

proc eco_report {label} {
    puts [format "route_eco.tcl: %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $label \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# ============================================================================
# Setup: faster flavours
# ============================================================================

eco_report "before"
lassign [eco_logic_counts $block] cell_count slvt_count
set faster_count 0
set slower_count 0

for {set round 0} {$round < $round_limit} {incr round} {
    set path_ends [find_timing_paths -path_delay max -group_path_count $path_limit \
        -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack]
    if {![llength $path_ends]} {
        break
    }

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
        if {$master eq "NULL" || ![$inst swapMaster $master]} {
            continue
        }
        if {$next eq "SL"} {
            incr slvt_count
        }
        incr swapped
    }
    incr faster_count $swapped
    eco_report "setup round $round, $swapped faster,"
    if {!$swapped} {
        break
    }
}

# ============================================================================
# Hold: slower flavours
# ============================================================================

for {set round 0} {$round < $round_limit} {incr round} {
    set path_ends [find_timing_paths -path_delay min -group_path_count $path_limit \
        -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack]
    if {![llength $path_ends]} {
        break
    }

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

        # Setup through the driver keeps its guard
        if {[get_property $pin slack_max] < $setup_guard} {
            continue
        }
        set master [[ord::get_db] findMaster "$stem[lindex $flavours [expr {$rank - 1}]]"]
        if {$master eq "NULL" || ![$inst swapMaster $master]} {
            continue
        }
        if {$flavour eq "SL"} {
            incr slvt_count -1
        }
        incr swapped
    }
    incr slower_count $swapped
    eco_report "hold round $round, $swapped slower,"
    if {!$swapped} {
        break
    }
}

puts [format "route_eco.tcl: %d cells faster, %d slower, SLVT %.2f%% of %d cells" \
    $faster_count $slower_count [expr {100.0 * $slvt_count / $cell_count}] $cell_count]
eco_report "after"
