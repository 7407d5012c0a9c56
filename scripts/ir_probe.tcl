# ----------------------------------------------------------------------------
# ir_probe.tcl : flow grid drop at named cells of the partition
# ----------------------------------------------------------------------------
# Env: ODB, TAG (names the voltage files), CELLS; MOVE = {name dx dy ...} in
# um, applied and legalized before the analysis. A comparison between
# placements only: every input toggles at 0.1, and the straps on M6 are the
# sources, so the figures are not sign-off's.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*]] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $::env(ODB)
source $platform/setRC.tcl

set ::env(FREE_TEST_PINS) 1
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/secy_port.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {[info exists ::env(MOVE)]} {
    foreach {name dx dy} $::env(MOVE) {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + round($dx * 1000)}] [expr {$y + round($dy * 1000)}]
        $inst setPlacementStatus PLACED
    }
    detailed_placement
}

estimate_parasitics -placement
set_power_activity -input -activity 0.1
report_power
analyze_power_grid -net VSS -source_type STRAPS -voltage_file ir_probe_vss_$::env(TAG).csv
analyze_power_grid -net VDD -source_type STRAPS -voltage_file ir_probe_vdd_$::env(TAG).csv

foreach name $::env(CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ir_probe.tcl: no cell $name"
    }
    lassign [$inst getLocation] x y
    puts [format "ir_probe.tcl: %s at (%.3f, %.3f)" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
