# wire parasitics for estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at the resistance of the lower layers. The trees are routed
# from M4 up, so they are estimated on M5.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops drop analysis. The values are those of
# the extraction rules; only supply straps use these layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
