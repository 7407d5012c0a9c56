# ----------------------------------------------------------------------------
# floorplan.tcl : secy_top partitions, PN banks and ports
# ----------------------------------------------------------------------------

source $::env(FLOW_COMMON)/pins.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Instances of one master, in the dictionary order of their names
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    set ordered {}
    foreach name [lsort -dictionary [dict keys $found]] {
        lappend ordered [dict get $found $name]
    }
    return $ordered
}

proc microns {value} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [format %.3f [expr {$value / double($dbu)}]]
}

# ============================================================================
# Partitions
# ============================================================================

# The copies stand in one column, each from the west edge to the east edge.
# Ports 0 and 1 are R0 below the PN band, ports 2 and 3 are MX above it, so
# every north edge faces the band.
set ports [instances_of secy_port]
if {[llength $ports] != 4} {
    error "floorplan.tcl: expected four secy_port, found [llength $ports]"
}
set port_width [[[lindex $ports 0] getMaster] getWidth]
set port_height [[[lindex $ports 0] getMaster] getHeight]
set edge_margin [expr {round($::env(TOP_EDGE_MARGIN) * $dbu)}]
set channel [expr {round($::env(TOP_CHANNEL) * $dbu)}]

set port_x [expr {[$die xMin] + ([$die dx] - $port_width) / 2 / $site_width * $site_width}]
set port_y [list \
    [expr {[$die yMin] + $edge_margin}] \
    [expr {[$die yMin] + $edge_margin + $port_height + $channel}] \
    [expr {[$die yMax] - $edge_margin - 2 * $port_height - $channel}] \
    [expr {[$die yMax] - $edge_margin - $port_height}]]
set port_orient {R0 R0 MX MX}

# Margins and channels of at most 10 um hold only the top's port buffers.
foreach gap [list [expr {$port_x - [$die xMin]}] $edge_margin $channel] {
    if {$gap > 10 * $dbu} {
        error "floorplan.tcl: a margin or channel of [microns $gap] um exceeds 10 um"
    }
}

# With the tracks of both levels at half a pitch, a copy's M4 and M6 pins
# are on the top's tracks when its reference edge lies on a multiple of both
# pitches: the south edge of an upright copy, the north edge of a mirrored
# one. Each copy moves to the nearest such multiple.
set step4 [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 2]
set step6 [lindex [[$block findTrackGrid [$tech findLayer M6]] getGridPatternY 0] 2]
set divisor $step4
set rest $step6
while {$rest} {
    lassign [list $rest [expr {$divisor % $rest}]] divisor rest
}
set track_grid [expr {$step4 * $step6 / $divisor}]

foreach inst $ports y $port_y orient $port_orient {
    set edge [expr {$orient eq "R0" ? $y : $y + $port_height}]
    set edge [expr {[$die yMin] + round(double($edge - [$die yMin]) / $track_grid) * $track_grid}]
    set y [expr {$orient eq "R0" ? $edge : $edge - $port_height}]
    $inst setOrient $orient
    $inst setLocation $port_x $y
    $inst setPlacementStatus FIRM
    puts "floorplan.tcl: [$inst getName] at ([microns $port_x], [microns $y]) $orient"
}

# Track check of every partition pin, across its layer's direction
set off_track {}
foreach inst $ports {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set axis y
        } else {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set axis x
        }
        if {[nearest_track [$layer getName] $axis $centre] != $centre} {
            lappend off_track [$inst getName]/[$mterm getName]
        }
    }
}
if {[llength $off_track]} {
    error "floorplan.tcl: [llength $off_track] partition pins off the top's tracks: [lrange $off_track 0 9]"
}
puts "floorplan.tcl: every partition pin on the top's tracks"

set band_low [[[lindex $ports 1] getBBox] yMax]
set band_high [[[lindex $ports 2] getBBox] yMin]
if {$band_high - $band_low < 40 * $dbu} {
    error "floorplan.tcl: PN band of [microns [expr {$band_high - $band_low}]] um is too low"
}
puts "floorplan.tcl: PN band from [microns $band_low] to [microns $band_high] um"

# ============================================================================
# PN banks
# ============================================================================

# The eight banks share the band's width in equal slots, bank 0 at the west.
# Each macro's pins face west, and its bank pipeline fills the slot's west
# part, so the macro sits a quarter of the spare width from the slot's east
# side, moved to the nearest place whose west edge lies 0.24 um east of an
# M5 strap pair of pdn.tcl (5.4 um pitch, 0.3 um offset). The pair then falls
# in the rows' halo beside the pins, where it drops no via stacks across
# their M4 escape routes; in the partition, a pair 1.6 um out stopped the
# detailed router at four SRAM pins (DRT-0255).
set strap_pitch [expr {round(5.4 * $dbu)}]
set strap_edge  [expr {round((0.3 + 0.24) * $dbu)}]
set banks [instances_of fakeregfile_128x64]
if {[llength $banks] != 8} {
    error "floorplan.tcl: expected eight fakeregfile_128x64, found [llength $banks]"
}
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]
set slot [expr {[$core dx] / 8}]

set bank_y [expr {($band_low + $band_high - $bank_height) / 2}]
set bank_y [expr {[$core yMin] + ($bank_y - [$core yMin]) / $row_height * $row_height}]
source $::env(FLOW_COMMON)/macro_tracks.tcl
set bank_y [macro_track_y [[lindex $banks 0] getMaster] $bank_y [$core yMin] $row_height 1]

set index 0
foreach inst $banks {
    set x [expr {[$core xMin] + ($index + 1) * $slot - $bank_width - ($slot - $bank_width) / 4}]
    set x [expr {[$core xMin] + $strap_edge + round(double($x - [$core xMin] - $strap_edge) / $strap_pitch) * $strap_pitch}]
    if {($x - [$core xMin]) % $site_width} {
        error "floorplan.tcl: bank edge [microns $x] um is off the site grid"
    }
    $inst setOrient R0
    $inst setLocation $x $bank_y
    $inst setPlacementStatus FIRM
    puts "floorplan.tcl: [$inst getName] at ([microns $x], [microns $bank_y]) R0"
    incr index
}

# ============================================================================
# Frame ports opposite their partition pins
# ============================================================================

# Each packet input and cipher output port lies at the die edge on the
# layer and at the height of its partition pin, so the top routes it
# straight across the margin through its port buffer.
proc pin_layer_and_box {iterm} {
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    return [list $layer [$iterm getBBox]]
}

set frame_count 0
foreach inst $ports number {0 1 2 3} {
    set inst_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match in_* $name] && ![string match out_* $name]} {
            continue
        }
        set port_name p${number}_$name
        if {[$block findBTerm $port_name] eq "NULL"} {
            error "floorplan.tcl: no port $port_name for [$inst getName]/$name"
        }

        lassign [pin_layer_and_box $iterm] layer box
        set width [$layer getWidth]
        set length [expr {max(240, int(ceil([$layer getArea] * $dbu * $dbu / $width)))}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] == [$inst_box xMin]} {
            set x [expr {[$die xMin] + $length / 2}]
        } elseif {[$box xMax] == [$inst_box xMax]} {
            set x [expr {[$die xMax] - $length / 2}]
        } else {
            error "floorplan.tcl: [$inst getName]/$name is on neither the west nor the east edge"
        }

        place_pin -pin_name $port_name -layer [$layer getName] \
            -location [list [microns $x] [microns $y]] \
            -pin_size [list [microns $length] [microns $width]] -force_to_die_boundary
        incr frame_count
    }
}
puts "floorplan.tcl: $frame_count frame ports placed opposite their partition pins"

# ============================================================================
# Ports beside the PN band
# ============================================================================

# Clock, reset, APB and interrupt enter at the west end of the band, TAP and
# scan at the east end.
set from [expr {double($band_low - [$die yMin]) / [$die dy] + 0.005}]
set to [expr {double($band_high - [$die yMin]) / [$die dy] - 0.005}]
set middle [expr {($from + $to) / 2}]

set apb [concat psel penable pwrite [ports_matching {paddr*}] [ports_matching {pwdata*}] \
    [ports_matching {prdata*}] pready pslverr irq]
place_edge_pins west {M4 M6} [concat pclk presetn [lrange $apb 0 40]] $from [expr {$middle - 0.01}]
place_edge_pins west {M4 M6} [concat clk rst_n [lrange $apb 41 end]] [expr {$middle + 0.01}] $to

set tap {tck trst_n tms tdi tdo}
set scan [concat scan_en test_mode [ports_matching {scan_in*}] [ports_matching {scan_out*}]]
place_edge_pins east {M4 M6} [concat $tap $scan] $from $to

# ============================================================================
# Check
# ============================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan.tcl: ports left unplaced: [lrange $unplaced 0 9]"
}
