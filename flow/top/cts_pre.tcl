# Clock tree preparation

# Estimate clock wires on M5
# The platform prices clock wires at 51 ohm/um, but the tree runs on M4 and
# above, where M5 has 19.
set_wire_rc -clock -layer M5

# Build the trunk to the channel taps
source $::env(FLOW_TOP_DIR)/clock_trunk.tcl
