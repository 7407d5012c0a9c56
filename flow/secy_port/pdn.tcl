# ----------------------------------------------------------------------------
# pdn.tcl : secy_port power grid, rails to M6 pins
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M6 straps are the partition's supply pins. The top joins them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pair's spacing and offset put both straps' M2-to-M5 via stacks
# between M3 tracks, and -ongrid M4 puts their M4 pads on M4 tracks. With
# the platform's spacing and offset, every stack's M3 and M4 pads stood
# less than a wire's spacing from 1.5 to 2 tracks each, and 21% of the
# violations after the router's first iteration lay at these stacks (run
# port-route-11). Cut counts and widths are unchanged.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 5.4 -offset 0.297
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M4}
add_pdn_connect -grid core -layers {M5 M6}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM side straps
# The core M5 pairs that fall inside an SRAM's halo stop south of it, so the
# rows between the last whole pair and the halo's west or east edge were fed
# from one side only, along up to 4.3 um of M1 and M2 rail. Sign-off's IR
# drop peaked there (0.52% in run port-route-11). One more pair beside each
# side of each halo, half a pitch off the regular pairs, feeds these rows
# from both sides; with it, a grid rebuilt on that run's database read 0.33%
# on VDD and 0.31% on VSS (a PDNSim study on a copy of that database,
# described in run port-route-12's record, section 3).
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m5_first [expr {0.297 + 2.7}]
set m5_pair [expr {0.12 * 2 + 0.096}]
set side_halo $::env(MACRO_ROWS_HALO_X)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
        continue
    }
    set west [expr {[[$inst getBBox] xMin] / double($dbu) - $side_halo - $core_x}]
    set east [expr {[[$inst getBBox] xMax] / double($dbu) + $side_halo - $core_x}]
    set west_offset [expr {$m5_first + 5.4 * floor(($west - $m5_pair - $m5_first) / 5.4)}]
    set east_offset [expr {$m5_first + 5.4 * ceil(($east - $m5_first) / 5.4)}]
    foreach offset [list $west_offset $east_offset] {
        puts "pdn.tcl: SRAM side M5 pair at x [format %.3f [expr {$core_x + $offset}]] ([$inst getName])"
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 5.4 \
            -offset $offset -number_of_straps 1
    }
}

# SRAM band straps
# Most of the SRAMs' drop was in the M6 above them. Two more pairs cross
# their band between the regular ones, the upper just inside the north edge.
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set ram_top $core_y
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set ram_top [expr {max($ram_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}
set band_first [expr {0.513 + 2.7}]
set band_offset [expr {$band_first + 5.4 * floor(($ram_top - $core_y - $band_first - 0.528) / 5.4) - 10.8}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
    -offset $band_offset -number_of_straps 2

# SRAM grid
# Sign-off draws each SRAM's current at the middle of its M4 bars. Pairs at
# 1.35 um, one astride the middle and the first 1.3 um clear of the west
# pins, replace the core's M5 over each macro. A full north halo leaves the
# core's M5 partway across the last VSS strap with no via (PDN-0110).
# The rows stop at the full south halo, whose edge runs along the middle of
# the top row's upper rail, and a core M5 strap that would end there was cut
# back to the rail below: that rail was fed only from the side pairs, 21.6 um
# apart, and sign-off's worst VSS drop lay on it (0.465% at (61.45, 68.58)
# um, run port-route-15). With the grid's south halo 135 nm short of the
# rows' (54 nm was not enough room for pdngen's via), the core's M5 reaches
# that rail and ends 11 nm past it.
set ram_width [expr {[[[ord::get_db] findMaster fakeram7_128x64] getWidth] / double($dbu)}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_128x64 \
    -grid_over_boundary -halo [list $halo_x [expr {$halo_y - 0.135}] $halo_x [expr {$halo_y / 2}]]
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 \
    -offset [expr {fmod($ram_width / 2 - 0.144, 1.35) + 1.35}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
