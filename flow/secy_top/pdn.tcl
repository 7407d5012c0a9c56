# ----------------------------------------------------------------------------
# pdn.tcl : secy_top power grid, rails to M9 bump straps
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails and M5/M6 straps feed the top's own rows in the PN band, channels
# and margins. M7, M8 and M9 run over the whole die. VDD and VSS straps
# alternate at half the pitch on every layer.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
# M8 and M9 every 5.4 um for each rail, 1.1 um apart (wide straps need 1.0)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7

# Via pitches keep the deck's cut spacing: 45 nm on V6 and V7, 57 nm on V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================

# Each copy's supply pins are M6 straps across its width. The core's M7
# straps cross them and drop vias onto every strap.
# Half the rows' halo at the north edge, or the core's M5 stops short of the
# band's lowest VDD rail, which then has no via at all.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells secy_port \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
               $::env(MACRO_ROWS_HALO_X) [expr {$::env(MACRO_ROWS_HALO_Y) / 2}]]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ============================================================================
# PN banks
# ============================================================================

# The register files' supply pins are M4 bars across the whole macro. Each
# draws 8 mW in 280 um2, so M5 pairs every 1.35 um, one astride the middle,
# and M7 pairs every 2.7 um replace the core's M5 and M7 over it.
set bank_width [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
               $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid bank -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 \
    -offset [expr {fmod($bank_width / 2 - 0.144, 1.35) + 1.35}]
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.8
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8} -cut_pitch 0.078
