# Slice netlist with one chain cut: a flop's scan input tied low
/^ SDFHx[0-9]_ASAP7_75t_[A-Z]* \\cross_a_tag\[10\]\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
