# ----------------------------------------------------------------------------
# partition_pin_drivers.tcl : drivers of the partitions' input pins, sized up
# ----------------------------------------------------------------------------

# The partition's timing view gives every data input a transition limit
# (port_views.tcl), 80 ps at SS. The stage's repair leaves some of the port
# buffers in front of those pins too small: on the global route of run
# top-route-08, after repair_design had reported no violation left,
# u_port1/in_sop read 139.7 ps behind a BUFx2 with 25.7 fF of load, and four
# more packet inputs read 96 to 117 ps. Each buffer that drives a partition
# input over the repair's target (the limit less SLEW_MARGIN percent) takes
# the next larger buffer of its flavour until the pin meets the target; the
# new cells are legalized and their nets routed again, incrementally.

set block [ord::get_db_block]
set pin_partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]] && [$inst findITerm clk] ne "NULL"} {
        lappend pin_partitions $inst
    }
}

if {[llength $pin_partitions]} {
    # The views' input transition limit, one value for every data input
    set view_path [lsearch -inline $::env(SLOW_LIB_FILES) */secy_port_*.lib]
    if {$view_path eq ""} {
        error "partition_pin_drivers.tcl: no partition view in SLOW_LIB_FILES"
    }
    set file [open $view_path]
    set text [read $file]
    close $file
    set limits [lsort -unique [lmap {match value} [regexp -all -inline {max_transition : ([0-9.]+);} $text] {set value}]]
    if {[llength $limits] != 1} {
        error "partition_pin_drivers.tcl: expected one input transition limit in $view_path, found [llength $limits] ($limits)"
    }
    set margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
    set target [expr {[lindex $limits 0] * (1.0 - $margin / 100.0)}]

    set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

    proc pin_slew {pin} {
        return [get_property $pin slew_max]
    }

    global_route -start_incremental
    set resized 0
    set left {}
    foreach inst $pin_partitions {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "clk"} {
                continue
            }
            set slew [pin_slew $pin]
            if {$slew eq "" || $slew <= $target} {
                continue
            }
            set name [get_full_name $pin]
            set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
            set master [expr {[llength $driver] == 1 ? [get_property $driver ref_name] : ""}]
            if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([LRS]L?)$} $master -> size flavour]} {
                lappend left "$name ([format %.1f $slew] ps, driver $master)"
                continue
            }
            set index [lsearch -exact $sizes $size]
            set before $slew
            while {$slew > $target && $index >= 0 && $index < [llength $sizes] - 1} {
                incr index
                replace_cell [get_full_name $driver] "[lindex $sizes $index]_ASAP7_75t_$flavour"
                estimate_parasitics -global_routing
                set slew [pin_slew $pin]
            }
            incr resized
            puts [format "partition_pin_drivers.tcl: %s %.1f ps, driver %s %s to %s, %.1f ps" $name $before \
                [get_full_name $driver] $master [get_property $driver ref_name] $slew]
            if {$slew > $target} {
                lappend left "$name ([format %.1f $slew] ps behind [get_property $driver ref_name])"
            }
        }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts [format "partition_pin_drivers.tcl: %d drivers sized up to meet %.1f ps at the partition pins" $resized $target]
    foreach item $left {
        puts "partition_pin_drivers.tcl: still over $target ps: $item"
    }
}
