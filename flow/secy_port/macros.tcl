# ----------------------------------------------------------------------------
# macros.tcl : SC table SRAMs along the north edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        lappend rams $inst
    }
}
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]
if {[llength $rams] != 2} {
    error "macros.tcl: expected two fakeram7_128x64, found [llength $rams]"
}

# Both SRAMs stand R0, so their pins (all on the west side) face the rule
# logic. The first starts a quarter of the way across, and the second
# leaves a channel of at least 12 um for the first one's data registers and
# hold buffers.
#
# Each SRAM's west edge lies 0.24 um east of an M5 strap pair of pdn.tcl
# (5.4 um pitch, 0.3 um offset), so that the pair falls in the row halo
# beside the pins. A pair 1.6 um out in the rows drops M2 to M5 via stacks
# at every rail, across the pins' M4 escape, and the detailed router then
# failed to reach four of the second SRAM's pins (DRT-0255).
source $::env(FLOW_COMMON)/macro_tracks.tcl

set strap_pitch [expr {int(5.4 * $dbu)}]
set strap_edge  [expr {int((0.3 + 0.24) * $dbu)}]
set channel     [expr {int(12.0 * $dbu)}]
set x [expr {[$core xMin] + int(0.25 * ([$core xMax] - [$core xMin]))}]

foreach ram $rams {
    set master [$ram getMaster]
    set x [expr {[$core xMin] + $strap_edge + (($x - [$core xMin] - $strap_edge + $strap_pitch - 1) / $strap_pitch) * $strap_pitch}]
    if {($x - [$core xMin]) % $site_width} {
        error "macros.tcl: SRAM edge [expr {$x / double($dbu)}] um is off the site grid"
    }
    set y [expr {[$core yMax] - [$master getHeight]}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set y [macro_track_y $master $y [$core yMin] $row_height -1]

    $ram setOrient R0
    $ram setLocation $x $y
    $ram setPlacementStatus FIRM
    puts "macros.tcl: [$ram getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) R0"

    set x [expr {$x + [$master getWidth] + $channel}]
}
