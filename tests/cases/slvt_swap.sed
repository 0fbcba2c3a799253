# Slice netlist with every single-drive scan flop swapped to SLVT
s/^\( *\)SDFHx1_ASAP7_75t_L /\1SDFHx1_ASAP7_75t_SL /
