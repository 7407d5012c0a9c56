# ----------------------------------------------------------------------------
# flat_sta.tcl : flat timing of secy_top with its partition copies
# ----------------------------------------------------------------------------
# Env: TOP_NETLIST, PORT_NETLIST, CORNER (SS or FF), MODE (func, shift, capture or mbist),
# TOP_SPEF_<CORNER>, PORT_SPEF_<CORNER> (read once per copy); ALLOW_NO_SPEF=1 times without them.
# Run from the project root: sta -exit scripts/flat_sta.tcl, one session for each mode and corner.

set failures 0

proc result {name passed detail} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
}

proc stop {name detail} {
    result $name 0 $detail
    puts "flat_sta: stopped"
    exit 1
}

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "input $name" "not set"
    }
    return $::env($name)
}

proc readable {name path} {
    if {![file readable $path] || [file size $path] == 0} {
        stop "input $name" "$path is missing, empty or unreadable"
    }
    return $path
}

proc ps {seconds} {
    return [sta::format_time $seconds 1]
}

# ============================================================================
# Inputs
# ============================================================================

set corner [required CORNER]
set mode [required MODE]
if {$corner ni {SS FF}} {
    stop "input CORNER" "$corner is neither SS nor FF"
}
if {$mode ni {func shift capture mbist}} {
    stop "input MODE" "$mode is not one of func, shift, capture, mbist"
}
set top_netlist [readable TOP_NETLIST [required TOP_NETLIST]]
set port_netlist [readable PORT_NETLIST [required PORT_NETLIST]]
set flow_home [required FLOW_HOME]
set sdc_file constraints/secy_top.sdc
readable SDC $sdc_file

set spef {}
set absent {}
foreach level {TOP PORT} {
    set name ${level}_SPEF_$corner
    if {[info exists ::env($name)] && [file readable $::env($name)] && [file size $::env($name)] > 0} {
        dict set spef $level $::env($name)
    } else {
        lappend absent $name
    }
}
if {[llength $absent]} {
    if {!([info exists ::env(ALLOW_NO_SPEF)] && $::env(ALLOW_NO_SPEF) eq "1")} {
        stop "parasitics $corner" "[join $absent {, }] must name readable SPEF files"
    }
    puts "WARNING: *************************************************************"
    puts "WARNING: no parasitics from [join $absent {, }] (ALLOW_NO_SPEF=1)."
    puts "WARNING: those nets time with zero wire delay, for development only,"
    puts "WARNING: so no figure below is a sign-off figure."
    puts "WARNING: *************************************************************"
}

# ============================================================================
# Libraries
# ============================================================================

# The flow's Liberty files, as the platform names them for each threshold
set library_dir $flow_home/platforms/asap7/lib/NLDM
set platform [open $flow_home/platforms/asap7/config.mk]
set names [lsort -unique [regexp -all -inline "asap7sc7p5t_\\w+_PLACEHOLDERVT_${corner}_nldm_\\d+\\.lib(?:\\.gz)?" [read $platform]]]
close $platform
set libraries {}
foreach name $names {
    foreach vt {L R SL} {
        lappend libraries $library_dir/[string map [list PLACEHOLDER $vt] $name]
    }
}
if {[llength $libraries] != 15} {
    stop "liberty $corner" "[llength $libraries] cell libraries named by the platform, 15 expected"
}
lappend libraries $library_dir/fakeram7_128x64.lib $library_dir/fakeregfile_128x64.lib

# OpenSTA passes no rising edge through an ICG whose enable or test enable is
# held at 1, which leaves its registers untimed in shift mode. Each library
# is read from a copy without that condition on the falling arc.
foreach library $libraries {
    readable liberty $library
    set stream [open $library rb]
    if {[string match *.gz $library]} {
        zlib push gunzip $stream
    }
    set text [read $stream]
    close $stream
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        read_liberty $library
        continue
    }
    set stream [file tempfile mended .lib]
    fconfigure $stream -translation binary
    puts -nonewline $stream $text
    close $stream
    read_liberty $mended
    file delete $mended
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog $port_netlist
read_verilog $top_netlist
if {[catch {link_design secy_top} message]} {
    stop "link" $message
}

set copies [lsort [lmap cell [get_cells -quiet * -filter "ref_name == secy_port"] {get_full_name $cell}]]
foreach copy $copies {
    if {[llength [get_cells -quiet $copy/*]] == 0} {
        stop "link" "$copy is linked as an empty cell, not as the partition netlist"
    }
}
result "partition copies" [expr {[llength $copies] == 4}] "[llength $copies] instances of secy_port ($copies), 4 expected"

if {[dict exists $spef TOP] && [catch {read_spef [dict get $spef TOP]} message]} {
    stop "parasitics secy_top" $message
}
foreach copy $copies {
    if {[dict exists $spef PORT] && [catch {read_spef -path $copy [dict get $spef PORT]} message]} {
        stop "parasitics $copy" $message
    }
}

# Drivers without parasitics
# Every driver whose net reaches a load must be annotated. An output that
# drives no load (the clock tree's dummy loads) has nothing to annotate and
# is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [string trim [sta::redirect_string_end]] "\n"]
set counts {}
foreach line $annotation {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        dict set counts $kind $count
    }
}
if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    stop "parasitics annotation" "report_parasitic_annotation gave no driver counts"
}
set open_outputs 0
set missing {}
set section ""
foreach line $annotation {
    if {[regexp {^Found \d+ (.*) drivers\.$} $line -> section]} {
        continue
    }
    if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    # A driver is a pin or a top port. The timer finds no net of a port by
    # -of_objects, so a port's net is found by the port's name.
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
        set net [get_nets -quiet -of_objects $pins]
    } else {
        set pins [get_ports -quiet $name]
        set net [get_nets -quiet $name]
    }
    set loads {}
    if {[llength $net]} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
    }
    if {[llength $pins] && [llength $loads] == 0} {
        incr open_outputs
    } else {
        lappend missing $name
    }
}
set partial [dict get $counts "partially unannotated"]
result "parasitics annotation" [expr {[llength $missing] == 0 && $partial == 0}] \
    "[llength $missing] drivers of a net without parasitics ([join [lrange $missing 0 9] {, }]), $partial partially annotated, $open_outputs outputs without a load"

# ============================================================================
# Constraints
# ============================================================================

# The implementation flow's free test pins would drop the mode's case analysis.
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(FREE_TEST_PINS)
set ::clock_tree_built 1
if {[catch {source $sdc_file} message]} {
    stop "constraints $mode" $message
}
set_propagated_clock [all_clocks]

puts "flat_sta: secy_top, mode $mode, corner $corner, [llength [get_cells -hierarchical *]] instances"

# ============================================================================
# Setup and hold
# ============================================================================

foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    result "$check $mode $corner" [expr {$worst >= 0}] \
        "worst slack [ps $worst] ps, total negative slack [ps $total] ps, at least 0"

    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
    foreach path_end [lrange $ends 0 4] {
        puts [format "    %-10s %s" [ps [$path_end slack]] [get_full_name [$path_end pin]]]
    }
}

# ============================================================================
# Clock arrival at the partition boundaries
# ============================================================================

# The specification sets no port-register skew of its own, so sign-off's rule
# for ASAP7 applies: 5% of the period, and never under 30 ps.
set period [get_property [get_clocks clk] period]
set limit [expr {max(0.05 * $period, 30.0)}]

# Clock arrival of each rising-edge clk register, midway between early and late
set arrival {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
        continue
    }
    dict set arrival [get_full_name [$pin instance]] \
        [sta::time_sta_ui [expr {([$late arrival] + [$early arrival]) / 2}]]
}
if {![dict size $arrival]} {
    stop "clock arrival" "no clk register has a clock arrival"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
puts [format "flat_sta: mean clk arrival %.1f ps over %d registers, limit %.1f ps" $mean [dict size $arrival] $limit]

proc registers {cells inside copy} {
    global arrival
    set found {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[string match $copy/* $name] == $inside && [dict exists $arrival $name]} {
            dict set found $name [dict get $arrival $name]
        }
    }
    return $found
}

proc summary {side times} {
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    return [list $mean [format "%s %.1f ps mean over %d registers, spread %.1f ps" \
        $side $mean [llength $values] $spread]]
}

# Boundary registers: those on paths through a partition pin, found on each
# side of it. The clock and the test controls, which every mode holds
# constant, are left out.
foreach copy $copies {
    set pins [get_pins $copy/* -filter "name != clk && name != scan_en && name != test_mode"]
    set inputs [get_pins -quiet $pins -filter "direction == input"]
    set outputs [get_pins -quiet $pins -filter "direction == output"]
    set inner {}
    set outer {}
    if {[llength $inputs]} {
        set inner [dict merge $inner [registers [get_fanout -from $inputs -flat -only_cells -endpoints_only] 1 $copy]]
        set outer [dict merge $outer [registers [get_fanin -to $inputs -flat -only_cells -startpoints_only] 0 $copy]]
    }
    if {[llength $outputs]} {
        set inner [dict merge $inner [registers [get_fanin -to $outputs -flat -only_cells -startpoints_only] 1 $copy]]
        set outer [dict merge $outer [registers [get_fanout -from $outputs -flat -only_cells -endpoints_only] 0 $copy]]
    }
    foreach {label times} [list "partition side" $inner "top side" $outer] {
        if {![dict size $times]} {
            stop "boundary $copy" "no clk register found on the $label"
        }
    }

    lassign [summary "top side" $outer] outer_mean outer_text
    lassign [summary "partition side" $inner] inner_mean inner_text
    set difference [expr {abs($outer_mean - $inner_mean)}]
    result "boundary skew $copy $mode $corner" [expr {$difference <= $limit}] \
        [format "%s, %s, difference %.1f ps, at most %.1f ps" $outer_text $inner_text $difference $limit]

    set worst 0.0
    set worst_name ""
    dict for {name time} [dict merge $outer $inner] {
        if {abs($time - $mean) >= $worst} {
            set worst [expr {abs($time - $mean)}]
            set worst_name $name
        }
    }
    result "boundary arrival $copy $mode $corner" [expr {$worst <= $limit}] \
        [format "%s at %.1f ps, %.1f ps from the mean %.1f ps, at most %.1f ps" \
            $worst_name [dict get $arrival $worst_name] $worst $mean $limit]
}

puts "flat_sta: [expr {$failures ? "FAIL" : "PASS"}] ($failures failed)"
exit [expr {$failures ? 1 : 0}]
