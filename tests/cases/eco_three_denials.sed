# The fill takes its bank after three denials
s/fill_denials == 2'd3/fill_denials == 2'd2/
