# ----------------------------------------------------------------------------
# sram_vias.tcl : M4 pads of the SRAM grid's vias, after pdngen
# ----------------------------------------------------------------------------

# The SRAMs' supply pins are M4 bars 0.096 um tall, four times M4's minimum
# width, and pdngen sizes each M4-to-M5 via's M4 shape to its crossing with
# the pin. The SRAM's own GDS is empty, so those 0.096 um shapes stand alone
# in the GDS, and the kit's deck flags both vertical edges of each
# (M4.W.3: an M4 vertical width may not be an even multiple of the minimum):
# 1,337 markers in the top's sign-off run at commit 932680f.
#
# Each such via is replaced by a copy whose M4 shape is 0.072 um tall
# (three times the minimum), centred on the pin, so that it stays inside the
# pin and the SRAM's M4 blockage is not entered. Its edges then fall on the
# 24 nm grid. Cuts that keep the deck's 11 nm M4 enclosure (V4.M4.EN.1) are
# kept; a via whose cuts all lie outside it (the two-row bar via of the
# 0.216 um straps) gets one bar of the same width at its centre.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set pin_height [expr {round(0.096 * $dbu)}]
set pad_height [expr {round(0.072 * $dbu)}]
set enclosure [expr {round(0.011 * $dbu)}]
set cut_half [expr {round(0.012 * $dbu)}]

set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        lappend rams [$inst getBBox]
    }
}
if {[llength $rams] == 0} {
    error "sram_vias.tcl: no SRAM in the block"
}

proc sram_vias_inside {rams x y} {
    foreach box $rams {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Vias over an SRAM whose M4 shape is as tall as the pin
array set found {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {![sram_vias_inside $rams $x $y]} {
                continue
            }
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] eq $m4 && [$shape getDY] == $pin_height} {
                    lappend found([$via getName]) [list $swire $box $x $y]
                    break
                }
            }
        }
    }
}
if {[array size found] == 0} {
    error "sram_vias.tcl: no via over an SRAM has an M4 shape as tall as the pin"
}

set replaced 0
foreach name [lsort [array names found]] {
    set old [$block findVia $name]
    set new [odb::dbVia_create $block ${name}_m4pad72]
    set cuts 0
    set cut_x {}
    foreach shape [$old getBoxes] {
        set layer [$shape getTechLayer]
        if {[$shape yMin] != -[$shape yMax] && $layer ne $v4} {
            error "sram_vias.tcl: via $name is not centred on its origin"
        }
        if {$layer eq $m4} {
            odb::dbBox_create $new $m4 [$shape xMin] [expr {-$pad_height / 2}] \
                [$shape xMax] [expr {$pad_height / 2}]
        } elseif {$layer eq $v4} {
            set cut_x [list [$shape xMin] [$shape xMax]]
            if {[$shape yMin] >= -$pad_height / 2 + $enclosure && [$shape yMax] <= $pad_height / 2 - $enclosure} {
                odb::dbBox_create $new $v4 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                incr cuts
            }
        } else {
            odb::dbBox_create $new $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
    if {$cuts == 0} {
        odb::dbBox_create $new $v4 [lindex $cut_x 0] -$cut_half [lindex $cut_x 1] $cut_half
        set cuts 1
    }
    foreach item $found($name) {
        lassign $item swire box x y
        odb::dbSBox_create $swire $new $x $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr replaced
    }
    puts "sram_vias.tcl: $name -> [$new getName] ($cuts cuts) at [llength $found($name)] places"
}
puts "sram_vias.tcl: $replaced SRAM vias with a 0.072 um M4 pad"
