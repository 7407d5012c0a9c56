# ----------------------------------------------------------------------------
# macro_tracks.tcl : macro heights that put M4 pins on tracks
# ----------------------------------------------------------------------------

# Row-aligned height for an R0 macro, starting at y and stepping by a row
# (step -1 goes down, 1 goes up), at which the centre of the macro's first
# M4 pin lies on an M4 track. The SRAM and register-file pins are 24 nm bars
# at a 48 nm pitch: on tracks at half a pitch, a pin off its track leaves the
# router no legal wire to its neighbours' pins (DRT-0255).
proc ::macro_track_y {master y row_origin row_height step} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block findTrackGrid [$tech findLayer M4]]
    lassign [$grid getGridPatternY 0] track_origin track_count track_pitch

    set pin_center ""
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4" && $pin_center eq ""} {
                    set pin_center [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    if {$pin_center eq ""} {
        error "macro_tracks.tcl: [$master getName] has no M4 pin"
    }

    for {set tries 0} {$tries < 64} {incr tries} {
        if {($y + $pin_center - $track_origin) % $track_pitch == 0} {
            return $y
        }
        set y [expr {$y + $step * $row_height}]
    }
    error "macro_tracks.tcl: no row puts the pins of [$master getName] on M4 tracks"
}
