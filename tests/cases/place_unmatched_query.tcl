# Constraint on a misspelt port
set_input_delay -clock clk -max 420 [get_ports fill_dta*]
