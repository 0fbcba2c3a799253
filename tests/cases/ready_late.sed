# Drop opa_ready only at the clock edge after core_rst_n falls, and opb_ready while B delivers
s/assign opa_ready = core_port_enable;/assign opa_ready = core_reset_n;/
s/assign opb_ready = core_port_enable;/assign opb_ready = core_port_enable \& !opb_valid;/
