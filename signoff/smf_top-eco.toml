# Conversano-SMF top sign-off, ECO revision
include = "signoff/smf_top.limits.toml"
name = "smf_top-$variant"
design = "$eco/designs/smf_top.json"

# Build folders of the ECO revision and of the routed base it starts from,
# the layout stage and the ECO slice's views; each can be set with -D
[vars]
variant = "eco"
eco = "build/eco"
base = "build"
layout = "6_final"
slice_views = "build/eco/slice/views"

[files]
synth = "$eco/top/synth/smf_top.v"
def = "$eco/top/$layout.def"
gds = "$eco/top/$layout.gds"

# Frozen base
# Macros, pins, the outline and the clock tree stay as routed in the base,
# and no cell of the base moves. The patch removes seven gates of the error
# flags' update and read select, which its own cells take over, and its two
# flops join existing clock leaves of their domains.
[frozen]
start = "$base/smf_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_regs/_376_", "u_regs/_377_", "u_regs/_378_", "u_regs/_379_", "u_regs/_428_", "u_regs/_462_",
          "u_regs/_478_", "u_regs/error_flags*", "u_apb/request_data*"]
reason = "ECO 2 replaces the gates that updated and read ERROR and adds its bit 6 and the write data bit 6 of the crossing"

# Own targets
# The ECO adds, moves or resizes at most 1% of the base's 65,128 cells
# (scripts/eco_cells.py counts them without filler, tap and decap cells).
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_moved + cells_resized"
max = 651

# Modes
# One constraints file; SDC_MODE sets the period and case analysis of each.
[[mode]]
name = "func"
sdc = ["constraints/smf_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/smf_top.sdc"]
vars = { SDC_MODE = "shift" }

# Memories inside the slices
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Hardened slice, its ECO revision with the report of its own sign-off
[[macro]]
name = "smf_slice"
lef = "$slice_views/smf_slice.lef"
gds = "$slice_views/smf_slice.gds"
lib = { slow = "$slice_views/smf_slice_slow.lib", typical = "$slice_views/smf_slice_typical.lib", fast = "$slice_views/smf_slice_fast.lib" }
report = "$eco/signoff/smf_slice-eco/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after synthesis and stitched into chains 8 and 9 after global placement"

# Ports beyond the specification's budgets
# Clocks, resets and test pins carry the same driver as every other input.
[[timing.port]]
name = ["core_clk", "apb_clk", "core_rst_n", "apb_rst_n", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_L"

# Scan data, a fifth of the period of its chain's clock in each mode
[[timing.port]]
name = ["scan_in"]
input_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 20.0]
load_ff = 5.0

# Functional ports while the chains shift, with their functional budgets
[[timing.port]]
name = ["fill_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["opa_*", "opb_*"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["desc_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["bar_*"]
modes = ["shift"]
output_ns = [0.0, 0.470]
load_ff = 5.0

[[timing.port]]
name = ["apb_addr", "apb_sel", "apb_enable", "apb_write", "apb_wdata", "apb_rdata", "apb_ready", "apb_slverr"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Register crossing between apb_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb/request", "u_apb/reset_event_ack"]
reason = "four-phase request and reset-event acknowledge from the APB side, each through a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/acknowledge", "u_regs/reset_event"]
reason = "four-phase acknowledge and core reset event from the core side, each through a two-flop synchronizer in the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb/request_index", "u_apb/request_write", "u_apb/request_data"]
reason = "request fields are loaded before the request rises and held until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs/response"]
reason = "the response is loaded before the acknowledge rises and held until the request falls"

# Scan inputs in the functional mode
# scan_in only reaches each chain's scan input, which scan_en at 0 deselects;
# its setup is timed in mode shift alone.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_in is read only while scan_en shifts the chains; in the functional mode each chain's first flop takes its data input"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, each released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "the resets are held inactive while the chains shift"

# Power
# Supply bumps on a 40 um checkerboard. Each feeds its M9 strap at three
# points under its 16 um pad. The points are written by
# flow/top/floorplan.py from the outline.
[power]
mode = "func"
sources.VDD = [
  ["M9", 7.564, 20.507],
  ["M9", 7.564, 25.840],
  ["M9", 7.564, 31.173],
  ["M9", 87.564, 20.507],
  ["M9", 87.564, 25.840],
  ["M9", 87.564, 31.173],
  ["M9", 167.564, 20.507],
  ["M9", 167.564, 25.840],
  ["M9", 167.564, 31.173],
  ["M9", 247.564, 20.507],
  ["M9", 247.564, 25.840],
  ["M9", 247.564, 31.173],
  ["M9", 327.564, 20.507],
  ["M9", 327.564, 25.840],
  ["M9", 327.564, 31.173],
  ["M9", 407.564, 20.507],
  ["M9", 407.564, 25.840],
  ["M9", 407.564, 31.173],
  ["M9", 487.564, 20.507],
  ["M9", 487.564, 25.840],
  ["M9", 487.564, 31.173],
  ["M9", 567.564, 20.507],
  ["M9", 567.564, 25.840],
  ["M9", 567.564, 31.173],
  ["M9", 647.564, 20.507],
  ["M9", 647.564, 25.840],
  ["M9", 647.564, 31.173],
  ["M9", 727.564, 20.507],
  ["M9", 727.564, 25.840],
  ["M9", 727.564, 31.173],
  ["M9", 807.564, 20.507],
  ["M9", 807.564, 25.840],
  ["M9", 807.564, 31.173],
  ["M9", 887.564, 20.507],
  ["M9", 887.564, 25.840],
  ["M9", 887.564, 31.173],
  ["M9", 967.564, 20.507],
  ["M9", 967.564, 25.840],
  ["M9", 967.564, 31.173],
  ["M9", 1047.564, 20.507],
  ["M9", 1047.564, 25.840],
  ["M9", 1047.564, 31.173],
  ["M9", 47.564, 60.507],
  ["M9", 47.564, 65.840],
  ["M9", 47.564, 71.173],
  ["M9", 127.564, 60.507],
  ["M9", 127.564, 65.840],
  ["M9", 127.564, 71.173],
  ["M9", 207.564, 60.507],
  ["M9", 207.564, 65.840],
  ["M9", 207.564, 71.173],
  ["M9", 287.564, 60.507],
  ["M9", 287.564, 65.840],
  ["M9", 287.564, 71.173],
  ["M9", 367.564, 60.507],
  ["M9", 367.564, 65.840],
  ["M9", 367.564, 71.173],
  ["M9", 447.564, 60.507],
  ["M9", 447.564, 65.840],
  ["M9", 447.564, 71.173],
  ["M9", 527.564, 60.507],
  ["M9", 527.564, 65.840],
  ["M9", 527.564, 71.173],
  ["M9", 607.564, 60.507],
  ["M9", 607.564, 65.840],
  ["M9", 607.564, 71.173],
  ["M9", 687.564, 60.507],
  ["M9", 687.564, 65.840],
  ["M9", 687.564, 71.173],
  ["M9", 767.564, 60.507],
  ["M9", 767.564, 65.840],
  ["M9", 767.564, 71.173],
  ["M9", 847.564, 60.507],
  ["M9", 847.564, 65.840],
  ["M9", 847.564, 71.173],
  ["M9", 927.564, 60.507],
  ["M9", 927.564, 65.840],
  ["M9", 927.564, 71.173],
  ["M9", 1007.564, 60.507],
  ["M9", 1007.564, 65.840],
  ["M9", 1007.564, 71.173],
  ["M9", 7.564, 100.507],
  ["M9", 7.564, 105.840],
  ["M9", 7.564, 111.173],
  ["M9", 87.564, 100.507],
  ["M9", 87.564, 105.840],
  ["M9", 87.564, 111.173],
  ["M9", 167.564, 100.507],
  ["M9", 167.564, 105.840],
  ["M9", 167.564, 111.173],
  ["M9", 247.564, 100.507],
  ["M9", 247.564, 105.840],
  ["M9", 247.564, 111.173],
  ["M9", 327.564, 100.507],
  ["M9", 327.564, 105.840],
  ["M9", 327.564, 111.173],
  ["M9", 407.564, 100.507],
  ["M9", 407.564, 105.840],
  ["M9", 407.564, 111.173],
  ["M9", 487.564, 100.507],
  ["M9", 487.564, 105.840],
  ["M9", 487.564, 111.173],
  ["M9", 567.564, 100.507],
  ["M9", 567.564, 105.840],
  ["M9", 567.564, 111.173],
  ["M9", 647.564, 100.507],
  ["M9", 647.564, 105.840],
  ["M9", 647.564, 111.173],
  ["M9", 727.564, 100.507],
  ["M9", 727.564, 105.840],
  ["M9", 727.564, 111.173],
  ["M9", 807.564, 100.507],
  ["M9", 807.564, 105.840],
  ["M9", 807.564, 111.173],
  ["M9", 887.564, 100.507],
  ["M9", 887.564, 105.840],
  ["M9", 887.564, 111.173],
  ["M9", 967.564, 100.507],
  ["M9", 967.564, 105.840],
  ["M9", 967.564, 111.173],
  ["M9", 1047.564, 100.507],
  ["M9", 1047.564, 105.840],
  ["M9", 1047.564, 111.173],
  ["M9", 47.564, 140.507],
  ["M9", 47.564, 145.840],
  ["M9", 47.564, 151.173],
  ["M9", 127.564, 140.507],
  ["M9", 127.564, 145.840],
  ["M9", 127.564, 151.173],
  ["M9", 207.564, 140.507],
  ["M9", 207.564, 145.840],
  ["M9", 207.564, 151.173],
  ["M9", 287.564, 140.507],
  ["M9", 287.564, 145.840],
  ["M9", 287.564, 151.173],
  ["M9", 367.564, 140.507],
  ["M9", 367.564, 145.840],
  ["M9", 367.564, 151.173],
  ["M9", 447.564, 140.507],
  ["M9", 447.564, 145.840],
  ["M9", 447.564, 151.173],
  ["M9", 527.564, 140.507],
  ["M9", 527.564, 145.840],
  ["M9", 527.564, 151.173],
  ["M9", 607.564, 140.507],
  ["M9", 607.564, 145.840],
  ["M9", 607.564, 151.173],
  ["M9", 687.564, 140.507],
  ["M9", 687.564, 145.840],
  ["M9", 687.564, 151.173],
  ["M9", 767.564, 140.507],
  ["M9", 767.564, 145.840],
  ["M9", 767.564, 151.173],
  ["M9", 847.564, 140.507],
  ["M9", 847.564, 145.840],
  ["M9", 847.564, 151.173],
  ["M9", 927.564, 140.507],
  ["M9", 927.564, 145.840],
  ["M9", 927.564, 151.173],
  ["M9", 1007.564, 140.507],
  ["M9", 1007.564, 145.840],
  ["M9", 1007.564, 151.173],
  ["M9", 7.564, 180.507],
  ["M9", 7.564, 185.840],
  ["M9", 7.564, 191.173],
  ["M9", 87.564, 180.507],
  ["M9", 87.564, 185.840],
  ["M9", 87.564, 191.173],
  ["M9", 167.564, 180.507],
  ["M9", 167.564, 185.840],
  ["M9", 167.564, 191.173],
  ["M9", 247.564, 180.507],
  ["M9", 247.564, 185.840],
  ["M9", 247.564, 191.173],
  ["M9", 327.564, 180.507],
  ["M9", 327.564, 185.840],
  ["M9", 327.564, 191.173],
  ["M9", 407.564, 180.507],
  ["M9", 407.564, 185.840],
  ["M9", 407.564, 191.173],
  ["M9", 487.564, 180.507],
  ["M9", 487.564, 185.840],
  ["M9", 487.564, 191.173],
  ["M9", 567.564, 180.507],
  ["M9", 567.564, 185.840],
  ["M9", 567.564, 191.173],
  ["M9", 647.564, 180.507],
  ["M9", 647.564, 185.840],
  ["M9", 647.564, 191.173],
  ["M9", 727.564, 180.507],
  ["M9", 727.564, 185.840],
  ["M9", 727.564, 191.173],
  ["M9", 807.564, 180.507],
  ["M9", 807.564, 185.840],
  ["M9", 807.564, 191.173],
  ["M9", 887.564, 180.507],
  ["M9", 887.564, 185.840],
  ["M9", 887.564, 191.173],
  ["M9", 967.564, 180.507],
  ["M9", 967.564, 185.840],
  ["M9", 967.564, 191.173],
  ["M9", 1047.564, 180.507],
  ["M9", 1047.564, 185.840],
  ["M9", 1047.564, 191.173],
]
sources.VSS = [
  ["M9", 52.564, 20.507],
  ["M9", 52.564, 25.840],
  ["M9", 52.564, 31.173],
  ["M9", 132.564, 20.507],
  ["M9", 132.564, 25.840],
  ["M9", 132.564, 31.173],
  ["M9", 212.564, 20.507],
  ["M9", 212.564, 25.840],
  ["M9", 212.564, 31.173],
  ["M9", 292.564, 20.507],
  ["M9", 292.564, 25.840],
  ["M9", 292.564, 31.173],
  ["M9", 372.564, 20.507],
  ["M9", 372.564, 25.840],
  ["M9", 372.564, 31.173],
  ["M9", 452.564, 20.507],
  ["M9", 452.564, 25.840],
  ["M9", 452.564, 31.173],
  ["M9", 532.564, 20.507],
  ["M9", 532.564, 25.840],
  ["M9", 532.564, 31.173],
  ["M9", 612.564, 20.507],
  ["M9", 612.564, 25.840],
  ["M9", 612.564, 31.173],
  ["M9", 692.564, 20.507],
  ["M9", 692.564, 25.840],
  ["M9", 692.564, 31.173],
  ["M9", 772.564, 20.507],
  ["M9", 772.564, 25.840],
  ["M9", 772.564, 31.173],
  ["M9", 852.564, 20.507],
  ["M9", 852.564, 25.840],
  ["M9", 852.564, 31.173],
  ["M9", 932.564, 20.507],
  ["M9", 932.564, 25.840],
  ["M9", 932.564, 31.173],
  ["M9", 1012.564, 20.507],
  ["M9", 1012.564, 25.840],
  ["M9", 1012.564, 31.173],
  ["M9", 12.564, 60.507],
  ["M9", 12.564, 65.840],
  ["M9", 12.564, 71.173],
  ["M9", 92.564, 60.507],
  ["M9", 92.564, 65.840],
  ["M9", 92.564, 71.173],
  ["M9", 172.564, 60.507],
  ["M9", 172.564, 65.840],
  ["M9", 172.564, 71.173],
  ["M9", 252.564, 60.507],
  ["M9", 252.564, 65.840],
  ["M9", 252.564, 71.173],
  ["M9", 332.564, 60.507],
  ["M9", 332.564, 65.840],
  ["M9", 332.564, 71.173],
  ["M9", 412.564, 60.507],
  ["M9", 412.564, 65.840],
  ["M9", 412.564, 71.173],
  ["M9", 492.564, 60.507],
  ["M9", 492.564, 65.840],
  ["M9", 492.564, 71.173],
  ["M9", 572.564, 60.507],
  ["M9", 572.564, 65.840],
  ["M9", 572.564, 71.173],
  ["M9", 652.564, 60.507],
  ["M9", 652.564, 65.840],
  ["M9", 652.564, 71.173],
  ["M9", 732.564, 60.507],
  ["M9", 732.564, 65.840],
  ["M9", 732.564, 71.173],
  ["M9", 812.564, 60.507],
  ["M9", 812.564, 65.840],
  ["M9", 812.564, 71.173],
  ["M9", 892.564, 60.507],
  ["M9", 892.564, 65.840],
  ["M9", 892.564, 71.173],
  ["M9", 972.564, 60.507],
  ["M9", 972.564, 65.840],
  ["M9", 972.564, 71.173],
  ["M9", 1052.564, 60.507],
  ["M9", 1052.564, 65.840],
  ["M9", 1052.564, 71.173],
  ["M9", 52.564, 100.507],
  ["M9", 52.564, 105.840],
  ["M9", 52.564, 111.173],
  ["M9", 132.564, 100.507],
  ["M9", 132.564, 105.840],
  ["M9", 132.564, 111.173],
  ["M9", 212.564, 100.507],
  ["M9", 212.564, 105.840],
  ["M9", 212.564, 111.173],
  ["M9", 292.564, 100.507],
  ["M9", 292.564, 105.840],
  ["M9", 292.564, 111.173],
  ["M9", 372.564, 100.507],
  ["M9", 372.564, 105.840],
  ["M9", 372.564, 111.173],
  ["M9", 452.564, 100.507],
  ["M9", 452.564, 105.840],
  ["M9", 452.564, 111.173],
  ["M9", 532.564, 100.507],
  ["M9", 532.564, 105.840],
  ["M9", 532.564, 111.173],
  ["M9", 612.564, 100.507],
  ["M9", 612.564, 105.840],
  ["M9", 612.564, 111.173],
  ["M9", 692.564, 100.507],
  ["M9", 692.564, 105.840],
  ["M9", 692.564, 111.173],
  ["M9", 772.564, 100.507],
  ["M9", 772.564, 105.840],
  ["M9", 772.564, 111.173],
  ["M9", 852.564, 100.507],
  ["M9", 852.564, 105.840],
  ["M9", 852.564, 111.173],
  ["M9", 932.564, 100.507],
  ["M9", 932.564, 105.840],
  ["M9", 932.564, 111.173],
  ["M9", 1012.564, 100.507],
  ["M9", 1012.564, 105.840],
  ["M9", 1012.564, 111.173],
  ["M9", 12.564, 140.507],
  ["M9", 12.564, 145.840],
  ["M9", 12.564, 151.173],
  ["M9", 92.564, 140.507],
  ["M9", 92.564, 145.840],
  ["M9", 92.564, 151.173],
  ["M9", 172.564, 140.507],
  ["M9", 172.564, 145.840],
  ["M9", 172.564, 151.173],
  ["M9", 252.564, 140.507],
  ["M9", 252.564, 145.840],
  ["M9", 252.564, 151.173],
  ["M9", 332.564, 140.507],
  ["M9", 332.564, 145.840],
  ["M9", 332.564, 151.173],
  ["M9", 412.564, 140.507],
  ["M9", 412.564, 145.840],
  ["M9", 412.564, 151.173],
  ["M9", 492.564, 140.507],
  ["M9", 492.564, 145.840],
  ["M9", 492.564, 151.173],
  ["M9", 572.564, 140.507],
  ["M9", 572.564, 145.840],
  ["M9", 572.564, 151.173],
  ["M9", 652.564, 140.507],
  ["M9", 652.564, 145.840],
  ["M9", 652.564, 151.173],
  ["M9", 732.564, 140.507],
  ["M9", 732.564, 145.840],
  ["M9", 732.564, 151.173],
  ["M9", 812.564, 140.507],
  ["M9", 812.564, 145.840],
  ["M9", 812.564, 151.173],
  ["M9", 892.564, 140.507],
  ["M9", 892.564, 145.840],
  ["M9", 892.564, 151.173],
  ["M9", 972.564, 140.507],
  ["M9", 972.564, 145.840],
  ["M9", 972.564, 151.173],
  ["M9", 1052.564, 140.507],
  ["M9", 1052.564, 145.840],
  ["M9", 1052.564, 151.173],
  ["M9", 52.564, 180.507],
  ["M9", 52.564, 185.840],
  ["M9", 52.564, 191.173],
  ["M9", 132.564, 180.507],
  ["M9", 132.564, 185.840],
  ["M9", 132.564, 191.173],
  ["M9", 212.564, 180.507],
  ["M9", 212.564, 185.840],
  ["M9", 212.564, 191.173],
  ["M9", 292.564, 180.507],
  ["M9", 292.564, 185.840],
  ["M9", 292.564, 191.173],
  ["M9", 372.564, 180.507],
  ["M9", 372.564, 185.840],
  ["M9", 372.564, 191.173],
  ["M9", 452.564, 180.507],
  ["M9", 452.564, 185.840],
  ["M9", 452.564, 191.173],
  ["M9", 532.564, 180.507],
  ["M9", 532.564, 185.840],
  ["M9", 532.564, 191.173],
  ["M9", 612.564, 180.507],
  ["M9", 612.564, 185.840],
  ["M9", 612.564, 191.173],
  ["M9", 692.564, 180.507],
  ["M9", 692.564, 185.840],
  ["M9", 692.564, 191.173],
  ["M9", 772.564, 180.507],
  ["M9", 772.564, 185.840],
  ["M9", 772.564, 191.173],
  ["M9", 852.564, 180.507],
  ["M9", 852.564, 185.840],
  ["M9", 852.564, 191.173],
  ["M9", 932.564, 180.507],
  ["M9", 932.564, 185.840],
  ["M9", 932.564, 191.173],
  ["M9", 1012.564, 180.507],
  ["M9", 1012.564, 185.840],
  ["M9", 1012.564, 191.173],
]

# Unread inputs
# Only the seven ERROR flags can be written over APB, and the descriptor word
# has bits that neither TILE nor ARM uses; the interface document lists both.
[[allow]]
what = "unread_input"
names = ["apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[1*]", "apb_wdata[2*]",
         "apb_wdata[30]", "apb_wdata[31]",
         "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]",
         "desc_data[39]", "desc_data[43]", "desc_data[47]",
         "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]",
         "desc_data[59]"]
reason = "the bits carry no field: APB writes only ERROR[6:0], and TILE and ARM leave these descriptor bits unused"
