# Conversano-SMF slice: the specification's limits
kind = "block"
kit = "asap7"

# planned size 22,000 cells; ceiling at twice that
cells = 44000

# outline at RTL freeze: 118.8 x 203.04 um (24,121.152 um2), from 46%
# utilization of the synthesized slice on the strip's height
[[goal]]
figure = "die_area_um2"
max = 24121.16

[limits]
# 3% static drop shared as 0.5% in the slice and 2.5% at the top
ir_drop_pct = 0.5

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# core clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[power.macro_mw]
fakeram_256x128 = 6.0
fakeregfile_128x64 = 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"
