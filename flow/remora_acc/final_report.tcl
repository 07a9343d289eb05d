# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021). These are the values of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the cut layers' resistance for the flow's extraction, as sign-off counts it
source [file normalize $::env(ACC_DIR)/../scripts/via_resistance.tcl]
