source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires are estimated as routed on M5 rather than by the platform's average. The routed clock
# of run full1 lies mostly on M2 to M4, but the placement estimates on M5 already read its insertion
# 35 ps above the extracted figure, and the layers' own mean read 85 ps above it.
set_wire_rc -clock -layer M5
