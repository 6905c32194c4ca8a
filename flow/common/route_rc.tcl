# ============================================================================
# route_rc.tcl : layer RC for the global-route estimate
# ============================================================================

# Sourced after the platform's setRC.tcl, so only the signal layers that the
# extraction reads differently are set again. Each value is the platform's
# value times the ratio of two least-squares fits over the 27,826 signal nets
# of run R23's partition, extracted C or R over estimated C or R, both on the
# global-route guide lengths, so that the estimate's own pin and via stubs
# cancel (run record R24).

# ----------------------------------------------------------------------------
# Signal layers
# ----------------------------------------------------------------------------
# M2: C 0.1845 x 1.085, R 0.04623 x 1.013
set_layer_rc -layer M2 -resistance 4.683E-02 -capacitance 2.003E-01
# M3: C 0.1540 x 1.017, R 0.03633 x 1.010
set_layer_rc -layer M3 -resistance 3.668E-02 -capacitance 1.566E-01
# M4: C 0.1894 x 1.118, R 0.02031 x 1.098
set_layer_rc -layer M4 -resistance 2.231E-02 -capacitance 2.117E-01
# M5: C 0.1716 x 0.873, R 0.01930 x 0.972
set_layer_rc -layer M5 -resistance 1.876E-02 -capacitance 1.498E-01
# M6: C 0.1762 x 1.187, R 0.01186 x 0.957
set_layer_rc -layer M6 -resistance 1.135E-02 -capacitance 2.092E-01
