# Conversano-SMF top: the specification's limits
kind = "block"
kit = "asap7"

# planned size 20,000 cells of the top's own; ceiling at twice that
cells = 40000

# outline at RTL freeze: 1,060.128 x 211.68 um, eight slices at 46%
# utilization in one row with 11.664 um channels
[[goal]]
figure = "die_area_um2"
max = 224408

# a strip of about 5:1
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 4.8
max = 5.2

[limits]
# 3% static drop shared as 2.5% at the top and 0.5% in the slice
ir_drop_pct = 2.5

[timing]
# crossings between core_clk and apb_clk, and the asynchronous resets
max_delay_ns = 0.943

# core clock, functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# core clock, scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# fill port, north edge
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# operand ports, south edge
[[timing.port]]
name = ["opa_*", "opb_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# descriptor port, west edge
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# barrier status, west edge
[[timing.port]]
name = ["bar_*"]
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# APB, west edge, on apb_clk
[[timing.port]]
name = ["apb_addr", "apb_sel", "apb_enable", "apb_write", "apb_wdata", "apb_rdata", "apb_ready", "apb_slverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# two 128-byte operand rows per cycle in the sustained workload
[[goal]]
figure = "bench_operand_rows_per_cycle"
min = 2.0
