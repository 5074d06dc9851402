# -----------------------------------------------------------------------------
# rc.tcl
# Wire parasitics for estimation and the grid layers
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is that of thin layers; the
# tree is routed on M5 and above, so M5's values are used. They are taken
# before the signal layers' correction below, which clock nets do not need
# (r10's routed clock nets came out 10 to 15% below the estimate).
set_wire_rc -clock -layer M5

# Signal layers
# On r10 the routed extraction read 17% and 16% more capacitance than the
# global-route estimate on nets mostly on M4 and M6, and 1 to 7% more on the
# other layers, and the 200 worst paths lost 61 ps on average. The
# capacitances are raised by those ratios, which takes that loss to 41 ps on
# r10's global route. Resistances stay, because the fitted lower values made
# the critical paths' estimate more optimistic.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.93400E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.54879E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.21638E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.78285E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.03977E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.57763E-01

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
