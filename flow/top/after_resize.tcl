# After slew and load repair

# Repair setup on the long nets
# The slew repair strings weak buffers along the crossbar and the broadcast
# nets. Timing repair sizes and rebuffers them for the whole path now, so
# that the clock tree is built on a placement that meets timing.
source $::env(FLOW_TOP_DIR)/channel_cells.tcl
repair_timing -setup -verbose
source $::env(FLOW_TOP_DIR)/channel_cells.tcl
