# ----------------------------------------------------------------------------
# partition_arrivals.tcl : partition registers against the top's, by corner
# ----------------------------------------------------------------------------

# Sourced with the partition instances in $partitions, by partition_clocks.tcl
# at the clock tree stage and by partition_trim.tcl after global routing.
# Sets $corners, $internal (mean clk arrival inside the partition at each
# corner) and $top_pins, and defines corner_arrival, partition_differences
# and worst_difference.

# ========================================================================
# Corners and internal latency
# ========================================================================

# Mean clock arrival inside the partition at each corner, written beside
# each corner's view by port_views.tcl. Sign-off counts the partition's
# port budgets from a register at that mean, and the top's from a
# register at the mean of its own, so the two means are what the
# balance aligns. The view's max_clock_tree_path, which it read
# before, is the partition's latest register: the top balanced to it
# (run top-route-07) clocked the partitions' registers about 45 ps
# before its own on average, which set the top's setup misses at
# p*_out_ready and in flat timing at the band inputs, and put the top's
# registers 47.9 ps after the flat mean.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set internal [dict create]
foreach corner $corners {
    set key [expr {[llength $corners] > 1 ? "[string toupper $corner]_LIB_FILES" : "LIB_FILES"}]
    set view_path [lsearch -inline $::env($key) */secy_port_*.lib]
    if {$view_path eq ""} {
        error "partition_arrivals.tcl: no partition view in $key"
    }
    set mean_path "[file rootname $view_path].mean"
    set file [open $mean_path]
    set text [read $file]
    close $file
    if {![regexp -line {^clk ([-0-9.eE]+)$} $text -> latency]} {
        error "partition_arrivals.tcl: no clk mean arrival in $mean_path"
    }
    dict set internal $corner $latency
    puts "partition_arrivals.tcl: $corner, mean clk arrival inside the partition $latency ps ($mean_path)"
}

# Arrival of a rising clock edge at a pin at one corner, midway between
# the early and the late arrival, as sign-off takes the mean. The pin
# properties give only the worst over all corners, so the corner is read
# from each path's tag.
proc corner_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> name] || $name ne $corner} {
                continue
            }
            set arrival [sta::time_sta_ui [$path arrival]]
            if {![dict exists $found $side]} {
                dict set found $side $arrival
            } else {
                dict set found $side [tcl::mathfunc::$side [dict get $found $side] $arrival]
            }
        }
        $paths finish
    }
    if {![dict exists $found min] || ![dict exists $found max]} {
        error "partition_arrivals.tcl: no early and late clk arrival at [get_full_name $pin] at $corner"
    }
    return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}

# The top's own registers, without the partitions and register files
set top_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ne "secy_port" && ![string match fake* $master]} {
        lappend top_pins $pin
    }
}

# Partition registers less the top's mean, {corner {partition ps}}
proc partition_differences {partitions corners internal top_pins} {
    sta::worst_slack_cmd max
    set differences [dict create]
    foreach corner $corners {
        set sum 0.0
        foreach pin $top_pins {
            set sum [expr {$sum + [corner_arrival $pin $corner]}]
        }
        set top_mean [expr {$sum / [llength $top_pins]}]
        set line {}
        foreach inst $partitions {
            set arrival [corner_arrival [get_pins [$inst getName]/clk] $corner]
            set difference [expr {$arrival + [dict get $internal $corner] - $top_mean}]
            dict set differences $corner [$inst getName] $difference
            lappend line [format %+.1f $difference]
        }
        puts [format "partition_arrivals.tcl: %s, top registers at %.1f ps (%d), partition registers %s ps from them" \
            $corner $top_mean [llength $top_pins] [join $line " "]]
    }
    return $differences
}

# Largest difference at any corner
proc worst_difference {differences} {
    set worst 0.0
    dict for {corner values} $differences {
        dict for {name value} $values {
            set worst [expr {max($worst, abs($value))}]
        }
    }
    return $worst
}
