# Wire values of the top

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis. Take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# Estimate signal wires on M6 and M7
# The top's nets that matter run the length of the strip, over the slices on
# M6 and down the channels on M7. The platform's mean of all layers is about
# three times as resistive and over-buffers them.
set_wire_rc -signal -layers {M6 M7}
