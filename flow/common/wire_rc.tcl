# ----------------------------------------------------------------------------
# wire_rc.tcl : wire RC estimates fitted to extracted parasitics
# ----------------------------------------------------------------------------
# Units are kohm/um and fF/um. Every figure comes from the routed database of
# run port-route-05 and its extraction with the kit's RCX rules (one corner,
# coupling to ground), 45,178 nets. The method and the slack it gives are in
# runs/rc-calibration.rst.

# ============================================================================
# Routing layers (global-route estimate)
# ============================================================================
# Each capacitance is a least-squares fit of the signal nets' extracted C
# against their length on each layer as the global-route estimate counts it.
# That length includes a stub from every pin to its gcell center on M2, 1.9
# times the detailed route's M2, so the M2 figure is well below the metal's
# own. Each resistance is a fit of extracted wire R against detailed-route
# length on 2-pin nets of 10 um and more, with a term for each pin. M1
# carries no routing here and keeps the platform's values. Its capacitance
# stays a small positive number, because zero makes the estimator fall back
# to the LEF.

set_layer_rc -layer M1 -resistance 0.0704175 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 0.0304    -capacitance 0.0984
set_layer_rc -layer M3 -resistance 0.0413    -capacitance 0.1897
set_layer_rc -layer M4 -resistance 0.0228    -capacitance 0.1963
set_layer_rc -layer M5 -resistance 0.0232    -capacitance 0.1783
set_layer_rc -layer M6 -resistance 0.0133    -capacitance 0.2179

# M7 is above the partition's layers, so the platform's values stand
set_layer_rc -layer M7 -resistance 0.0125311 -capacitance 0.147030

# ============================================================================
# Vias
# ============================================================================
# The extraction uses the same resistance per cut (17.2 and 11.8 ohm)

set_layer_rc -via V1 -resistance 0.0172
set_layer_rc -via V2 -resistance 0.0172
set_layer_rc -via V3 -resistance 0.0172
set_layer_rc -via V4 -resistance 0.0118
set_layer_rc -via V5 -resistance 0.0118
set_layer_rc -via V6 -resistance 0.0082
set_layer_rc -via V7 -resistance 0.0082
set_layer_rc -via V8 -resistance 0.0063

# ============================================================================
# Placement estimate
# ============================================================================
# Least-squares fit of extracted C and R (vias included) against each net's
# Steiner length from placement. The estimator gives the clock figures only
# to nets above the leaf level, so they come from the 223 clock trunk nets
# (double spacing), and leaf clock nets take the signal figures.

set_wire_rc -signal -resistance 0.0390 -capacitance 0.2263
set_wire_rc -clock  -resistance 0.0288 -capacitance 0.1482
