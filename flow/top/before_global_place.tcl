# Before global placement

source $::env(FASTROUTE_TCL)
source $::env(FLOW_TOP_DIR)/port_buffers.tcl
source $::env(FLOW_TOP_DIR)/placement_latency.tcl
