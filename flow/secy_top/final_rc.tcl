# ----------------------------------------------------------------------------
# final_rc.tcl : resistance of the M8 and M9 power layers
# ----------------------------------------------------------------------------

set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0
