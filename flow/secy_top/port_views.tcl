# ----------------------------------------------------------------------------
# port_views.tcl : secy_port abstract and timing view for the top
# ----------------------------------------------------------------------------

# One session writes one view: the abstract LEF (VIEW = lef) or the Liberty
# of one corner (VIEW = SS, TT or FF). With several corners loaded, every
# view would take the slow corner's clock-to-output and hide hold misses
# at the top.

set view $::env(VIEW)
set views $::env(PORT_VIEWS)
set platform $::env(PLATFORM_DIR)
file mkdir $views

read_db $::env(PORT_ODB)

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/secy_port.lef
    exit
}

# Libraries of the corner in every threshold flavour, the releases of 2021
# and 2022 that the platform reads
set pattern "asap7sc7p5t_*VT_${view}_nldm_2\[12\]*.lib*"
foreach lib [lsort [glob $platform/lib/NLDM/$pattern]] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# The partition's own constraints with every test pin free, so that the view
# has the arcs of all four modes. The driving cell is left out, because
# write_timing_model counts the clock port's driving cell into every arc,
# and set_drive 0 after it does not take it away (clock-to-output 32.7 ps
# high at SS).
set ::env(FREE_TEST_PINS) 1
set file [open $::env(PORT_SDC)]
set constraints [read $file]
close $file
set count [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
if {$count != 1} {
    error "port_views.tcl: found $count set_driving_cell lines in $::env(PORT_SDC), expected 1"
}
set ideal_sdc $views/secy_port_ideal_drivers.sdc
set file [open $ideal_sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $ideal_sdc

source $::env(SET_RC_TCL)
# A globally routed database is estimated from its routes. The placement
# estimate read the partition's clock insertion about 100 ps short at SS
# (mean 190 ps against 286 ps on the routes of run port-route-11), and a top
# balanced to it clocks the partitions' registers late.
if {[regexp {^[456]_} [file tail $::env(PORT_ODB)]]} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
set spef [file rootname $::env(PORT_ODB)].spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {[regexp {^5_} [file tail $::env(PORT_ODB)]]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Mean clock arrival at the partition's registers, as sign-off's port budgets
# count it (midway between early and late, macros left out), which the
# top's clock tree balance reads beside the model: the model's clock tree
# paths give only the earliest and the latest register, 234 and 345 ps at
# SS on a global route of the partition, and a top balanced to the latest
# clocked the partitions' registers about 45 ps before its own on average.
# Zero before the partition's clock tree, like the model's clock tree path.
set mean_path $views/secy_port_$view.mean
set file [open $mean_path w]
puts $file "# Written by flow/secy_top/port_views.tcl from [file tail $::env(PORT_ODB)]: mean clk arrival at the registers (ps)"
puts $file [format "clk %.3f" [mean_clock_arrival clk]]
close $file
puts "port_views.tcl: mean clk arrival [format %.1f [mean_clock_arrival clk]] ps at $view"

write_timing_model -library_name secy_port_$view $views/secy_port_$view.lib

# Input transition limit
# The model's setup and hold arcs are scalar values, taken with ideal
# drivers at the partition's pins, so they hold only for a sharp input edge.
# In run top-route-05 the top drove band inputs at up to 443 ps at SS on
# the flow's final parasitics (303 ps at u_port0/pn_rsp_pn[5] in flat
# timing on sign-off's), and inside the partition the hold buffer on that
# input then took 313 ps: flat timing read -108.6 ps at SS where the top's
# sign-off through this model met. Every data input of the model gets a max_transition, which the
# top's repair buffers to and which its sign-off checks. 80 ps at SS is
# about twice the slew of the BUFx4 driver and 40 ps of wire that the
# partition's budgets assume.
set input_transition 80
set path $views/secy_port_$view.lib
set file [open $path]
set model [read $file]
close $file
set count [regsub -all {(\n(\s*)direction : input;)(?!\s*clock : true;)} $model \
    "\\1\n\\2max_transition : $input_transition;" model]
if {$count < 600} {
    error "port_views.tcl: $count data inputs given a transition limit, expected over 600"
}
puts "port_views.tcl: $count data inputs limited to $input_transition ps of transition"
set file [open $path w]
puts -nonewline $file $model
close $file

# Before the partition's own clock tree, its timing is read with an ideal
# clock, like the top's. The model's clock tree path, which the timer
# subtracts at the partition pins under ideal clocks, would be the delay of
# the unbuffered clock gates instead (1.6 ns and more), so it is set to zero.
if {![regexp {^[456]_} [file tail $::env(PORT_ODB)]]} {
    set path $views/secy_port_$view.lib
    set file [open $path]
    set model [read $file]
    close $file

    set tree {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
    set count [regsub -all $tree $model {\10\20\3} model]
    if {$count != 2} {
        error "port_views.tcl: found $count clock tree paths, expected 2"
    }
    set file [open $path w]
    puts -nonewline $file $model
    close $file
}
