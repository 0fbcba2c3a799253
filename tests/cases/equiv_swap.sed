# Netlist with two operand bits crossed
s/\.Y(opa_data\[0\])/.Y(swapped_bit)/
s/\.Y(opa_data\[1\])/.Y(opa_data[0])/
s/\.Y(swapped_bit)/.Y(opa_data[1])/
