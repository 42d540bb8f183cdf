# Cardigan-SEQ wire estimates: the platform's values, with clock wires on M5

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um. The tree's trunks are routed on
# the upper layers, so M5 is the closer estimate.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the static drop
# analysis of the final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
