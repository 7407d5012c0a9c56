# ----------------------------------------------------------------------------
# handoff_views.tcl : one hand-off view of one level
# ----------------------------------------------------------------------------

# Env: VIEW (lef, netlist, power_netlist, spef, sdc or lib), LEVEL, DATABASE,
# OUTPUT, PLATFORM_DIR; CORNER and SPEF for sdc and lib; MODE for sdc;
# PARTITION_LIBERTY for the top's sdc and lib.

proc stop {detail} {
    puts "handoff_views.tcl: $detail"
    exit 1
}

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path] || [file size $path] == 0} {
        stop "input $path is missing or empty"
    }
    return $path
}

set view [required VIEW]
set level [required LEVEL]
set output [required OUTPUT]
set platform [required PLATFORM_DIR]
file mkdir [file dirname $output]

# ============================================================================
# Database
# ============================================================================

read_db [readable [required DATABASE]]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    stop "the database holds [$block getName], not $level"
}

# The tree builder escapes the slash of a flattened net name in the buffers
# and nets that it adds (clknet_0_u_tag_builder\/frame_clk). Those names are
# written plain, as sign-off writes them, so that the netlist, the SPEF and
# the constraints all use one form.
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
    }
}

# ============================================================================
# Views without timing
# ============================================================================

# Fill, taps and decaps have no signal pin and stay out of the netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $output
        exit
    }
    netlist {
        write_verilog -remove_cells $physical $output
        exit
    }
    power_netlist {
        write_verilog -include_pwr_gnd -remove_cells $physical $output
        exit
    }
    spef {
        # The kit has one set of extraction rules, so this one SPEF serves
        # every corner.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $output
        exit
    }
    sdc -
    lib {}
    default {
        stop "unknown view $view"
    }
}

# ============================================================================
# Timing session of one corner
# ============================================================================

# One corner per session, because with several corners loaded the fast
# view would take the slow corner's delays.
set corner [required CORNER]
if {$corner ni {SS TT FF}} {
    stop "unknown corner $corner"
}

# The kit's clock gates give the falling arc from CLK to GCLK the condition
# "(ENA) + (!ENA * SE)". With scan_en held at 1 in shift mode the timer then
# moves the gated registers' clock arrival (the mean fell from 321.8 ps to
# 310.1 ps at SS on run port-route-05), although the gate passes the clock
# in both modes. Sign-off reads that arc without its condition, and so do
# these sessions, so that the budgets count from the same register.
proc read_unconditional_gates {lib} {
    set file [open $lib]
    set lines [split [read $file] \n]
    close $file

    set kept {}
    set previous ""
    foreach line $lines {
        if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";} &&
            [string trim $previous] eq {timing_type : combinational_fall;}} {
            continue
        }
        lappend kept $line
        set previous $line
    }

    set file [file tempfile copy [file tail $lib]]
    puts -nonewline $file [join $kept \n]
    close $file
    read_liberty $copy
    file delete $copy
}

# Cell libraries of the corner in every threshold flavour, the releases of
# 2021 and 2022 that the platform reads
set pattern "asap7sc7p5t_*VT_${corner}_nldm_2\[12\]*.lib*"
foreach lib [lsort [glob $platform/lib/NLDM/$pattern]] {
    if {[string match *_SEQ_* [file tail $lib]]} {
        read_unconditional_gates $lib
    } else {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {[info exists ::env(PARTITION_LIBERTY)]} {
    read_liberty [readable $::env(PARTITION_LIBERTY)]
}

# Parasitics
# The SPEF's own divider is used while it is read, because a flattened
# name holds slashes.
set spef [readable [required SPEF]]
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Every loaded net must be annotated. The tree's dummy loads (clkload*)
# drive nothing and have no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach name [lrange [split $annotation \n] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    # A port drives its net too; one that nothing loads (the top's penable,
    # which the APB slave does not use) has no wire and no parasitics.
    set split [string last / $name]
    if {$split < 0} {
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
            lappend missing $name
            continue
        }
        set net [$port getNet]
        if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend missing $name
        }
        continue
    }
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    stop "$spef leaves [llength $missing] loaded drivers unannotated, first [lindex $missing 0]"
}

set sdc_file constraints/$level.sdc
readable $sdc_file

# ============================================================================
# Constraints of one mode, as sign-off reads them
# ============================================================================

if {$view eq "sdc"} {
    set ::env(SIGNOFF_MODE) [required MODE]
    unset -nocomplain ::env(FREE_TEST_PINS)
    set ::clock_tree_built 1
    read_sdc $sdc_file
    write_sdc -no_timestamp $output
    exit
}

# ============================================================================
# Timing model
# ============================================================================

# Every test pin is left free, so that the model holds the arcs of all
# four modes.
set ::env(FREE_TEST_PINS) 1

# Driving cells are left out of the model's constraints, because
# write_timing_model counts the clock port's driving cell into every arc.
# set_drive 0 after them does not help: a driving cell wins over a drive
# resistance.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $output
