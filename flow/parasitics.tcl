# ----------------------------------------------------------------------------
# parasitics.tcl  Wire and layer RC for placement and routing estimates
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Capacitance per um fitted to the extracted parasitics of run v3 over its
# 16,834 signal nets of 20 um or more (scripts/rc_fit.py). The platform's
# values read M4 and M6 about a fifth low, where the long nets up the way
# channels and along the band run beside the power straps, and the global
# route's repair stopped 100 ps short on those paths. Resistance keeps the
# platform's values, which lie above the fit on every layer. The estimate
# before layers are assigned takes the length-weighted mean of the layers.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.1883
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.1568
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.2226
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 0.1716
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.2105
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.1643
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 0.2000

# The platform's clock estimate (51 ohm/um) is far above M5, which carries
# the clock tree's trunks.
set_wire_rc -clock -layer M5

# M8 and M9 carry only power. The platform gives them no resistance, which
# stops the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
