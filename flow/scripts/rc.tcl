# -----------------------------------------------------------------------------
# rc.tcl
# Wire parasitics for estimation and the grid layers
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is that of thin layers; the
# tree is routed on M5 and above, so M5's values are used.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
