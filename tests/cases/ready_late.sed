# Load the operand ports' ready from the registered reset, so that it falls one edge late and is low in R0
s/out_ready <= sync_n;/out_ready <= rst_n;/
