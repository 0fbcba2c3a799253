# Operand pin without an output delay
unset_output_delay -clock clk [get_ports {opa_data[0]}]
