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
except = ["u_regs/_0395_", "u_regs/_0401_", "u_regs/_0402_", "u_regs/_0403_", "u_regs/_0404_", "u_regs/_0405_",
          "u_regs/_0406_", "u_regs/error_flags*", "u_apb/request_data*"]
reason = "ECO 2 replaces the gates that updated and read ERROR and adds its bit 6 and the write data bit 6 of the crossing"

# Own targets
# The ECO adds, moves or resizes at most 1% of the base's 64,263 cells
# (scripts/eco_cells.py counts them without filler, tap and decap cells).
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_moved + cells_resized"
max = 611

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
from = ["u_apb/request", "u_apb/reset_count_seen", "u_reset/u_apb_sync/q"]
reason = "four-phase request, the Gray count of core resets seen and the APB reset from its synchronizer, each bit through a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/acknowledge", "u_regs/reset_count"]
reason = "four-phase acknowledge and the Gray count of core resets, each bit through a two-flop synchronizer in the APB domain"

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
# Supply bumps on a checkerboard of 20 um columns and 40 um rows. Each
# feeds its M9 strap at three points under its 12 um pad. The points are
# written by flow/top/floorplan.py from the outline.
[power]
mode = "func"
sources.VDD = [
  ["M9", 7.564, 21.840],
  ["M9", 7.564, 25.840],
  ["M9", 7.564, 29.840],
  ["M9", 47.564, 21.840],
  ["M9", 47.564, 25.840],
  ["M9", 47.564, 29.840],
  ["M9", 87.564, 21.840],
  ["M9", 87.564, 25.840],
  ["M9", 87.564, 29.840],
  ["M9", 127.564, 21.840],
  ["M9", 127.564, 25.840],
  ["M9", 127.564, 29.840],
  ["M9", 167.564, 21.840],
  ["M9", 167.564, 25.840],
  ["M9", 167.564, 29.840],
  ["M9", 207.564, 21.840],
  ["M9", 207.564, 25.840],
  ["M9", 207.564, 29.840],
  ["M9", 247.564, 21.840],
  ["M9", 247.564, 25.840],
  ["M9", 247.564, 29.840],
  ["M9", 287.564, 21.840],
  ["M9", 287.564, 25.840],
  ["M9", 287.564, 29.840],
  ["M9", 327.564, 21.840],
  ["M9", 327.564, 25.840],
  ["M9", 327.564, 29.840],
  ["M9", 367.564, 21.840],
  ["M9", 367.564, 25.840],
  ["M9", 367.564, 29.840],
  ["M9", 407.564, 21.840],
  ["M9", 407.564, 25.840],
  ["M9", 407.564, 29.840],
  ["M9", 447.564, 21.840],
  ["M9", 447.564, 25.840],
  ["M9", 447.564, 29.840],
  ["M9", 487.564, 21.840],
  ["M9", 487.564, 25.840],
  ["M9", 487.564, 29.840],
  ["M9", 527.564, 21.840],
  ["M9", 527.564, 25.840],
  ["M9", 527.564, 29.840],
  ["M9", 567.564, 21.840],
  ["M9", 567.564, 25.840],
  ["M9", 567.564, 29.840],
  ["M9", 607.564, 21.840],
  ["M9", 607.564, 25.840],
  ["M9", 607.564, 29.840],
  ["M9", 647.564, 21.840],
  ["M9", 647.564, 25.840],
  ["M9", 647.564, 29.840],
  ["M9", 687.564, 21.840],
  ["M9", 687.564, 25.840],
  ["M9", 687.564, 29.840],
  ["M9", 727.564, 21.840],
  ["M9", 727.564, 25.840],
  ["M9", 727.564, 29.840],
  ["M9", 767.564, 21.840],
  ["M9", 767.564, 25.840],
  ["M9", 767.564, 29.840],
  ["M9", 807.564, 21.840],
  ["M9", 807.564, 25.840],
  ["M9", 807.564, 29.840],
  ["M9", 847.564, 21.840],
  ["M9", 847.564, 25.840],
  ["M9", 847.564, 29.840],
  ["M9", 887.564, 21.840],
  ["M9", 887.564, 25.840],
  ["M9", 887.564, 29.840],
  ["M9", 927.564, 21.840],
  ["M9", 927.564, 25.840],
  ["M9", 927.564, 29.840],
  ["M9", 967.564, 21.840],
  ["M9", 967.564, 25.840],
  ["M9", 967.564, 29.840],
  ["M9", 1007.564, 21.840],
  ["M9", 1007.564, 25.840],
  ["M9", 1007.564, 29.840],
  ["M9", 1047.564, 21.840],
  ["M9", 1047.564, 25.840],
  ["M9", 1047.564, 29.840],
  ["M9", 27.564, 61.840],
  ["M9", 27.564, 65.840],
  ["M9", 27.564, 69.840],
  ["M9", 67.564, 61.840],
  ["M9", 67.564, 65.840],
  ["M9", 67.564, 69.840],
  ["M9", 107.564, 61.840],
  ["M9", 107.564, 65.840],
  ["M9", 107.564, 69.840],
  ["M9", 147.564, 61.840],
  ["M9", 147.564, 65.840],
  ["M9", 147.564, 69.840],
  ["M9", 187.564, 61.840],
  ["M9", 187.564, 65.840],
  ["M9", 187.564, 69.840],
  ["M9", 227.564, 61.840],
  ["M9", 227.564, 65.840],
  ["M9", 227.564, 69.840],
  ["M9", 267.564, 61.840],
  ["M9", 267.564, 65.840],
  ["M9", 267.564, 69.840],
  ["M9", 307.564, 61.840],
  ["M9", 307.564, 65.840],
  ["M9", 307.564, 69.840],
  ["M9", 347.564, 61.840],
  ["M9", 347.564, 65.840],
  ["M9", 347.564, 69.840],
  ["M9", 387.564, 61.840],
  ["M9", 387.564, 65.840],
  ["M9", 387.564, 69.840],
  ["M9", 427.564, 61.840],
  ["M9", 427.564, 65.840],
  ["M9", 427.564, 69.840],
  ["M9", 467.564, 61.840],
  ["M9", 467.564, 65.840],
  ["M9", 467.564, 69.840],
  ["M9", 507.564, 61.840],
  ["M9", 507.564, 65.840],
  ["M9", 507.564, 69.840],
  ["M9", 547.564, 61.840],
  ["M9", 547.564, 65.840],
  ["M9", 547.564, 69.840],
  ["M9", 587.564, 61.840],
  ["M9", 587.564, 65.840],
  ["M9", 587.564, 69.840],
  ["M9", 627.564, 61.840],
  ["M9", 627.564, 65.840],
  ["M9", 627.564, 69.840],
  ["M9", 667.564, 61.840],
  ["M9", 667.564, 65.840],
  ["M9", 667.564, 69.840],
  ["M9", 707.564, 61.840],
  ["M9", 707.564, 65.840],
  ["M9", 707.564, 69.840],
  ["M9", 747.564, 61.840],
  ["M9", 747.564, 65.840],
  ["M9", 747.564, 69.840],
  ["M9", 787.564, 61.840],
  ["M9", 787.564, 65.840],
  ["M9", 787.564, 69.840],
  ["M9", 827.564, 61.840],
  ["M9", 827.564, 65.840],
  ["M9", 827.564, 69.840],
  ["M9", 867.564, 61.840],
  ["M9", 867.564, 65.840],
  ["M9", 867.564, 69.840],
  ["M9", 907.564, 61.840],
  ["M9", 907.564, 65.840],
  ["M9", 907.564, 69.840],
  ["M9", 947.564, 61.840],
  ["M9", 947.564, 65.840],
  ["M9", 947.564, 69.840],
  ["M9", 987.564, 61.840],
  ["M9", 987.564, 65.840],
  ["M9", 987.564, 69.840],
  ["M9", 1027.564, 61.840],
  ["M9", 1027.564, 65.840],
  ["M9", 1027.564, 69.840],
  ["M9", 7.564, 101.840],
  ["M9", 7.564, 105.840],
  ["M9", 7.564, 109.840],
  ["M9", 47.564, 101.840],
  ["M9", 47.564, 105.840],
  ["M9", 47.564, 109.840],
  ["M9", 87.564, 101.840],
  ["M9", 87.564, 105.840],
  ["M9", 87.564, 109.840],
  ["M9", 127.564, 101.840],
  ["M9", 127.564, 105.840],
  ["M9", 127.564, 109.840],
  ["M9", 167.564, 101.840],
  ["M9", 167.564, 105.840],
  ["M9", 167.564, 109.840],
  ["M9", 207.564, 101.840],
  ["M9", 207.564, 105.840],
  ["M9", 207.564, 109.840],
  ["M9", 247.564, 101.840],
  ["M9", 247.564, 105.840],
  ["M9", 247.564, 109.840],
  ["M9", 287.564, 101.840],
  ["M9", 287.564, 105.840],
  ["M9", 287.564, 109.840],
  ["M9", 327.564, 101.840],
  ["M9", 327.564, 105.840],
  ["M9", 327.564, 109.840],
  ["M9", 367.564, 101.840],
  ["M9", 367.564, 105.840],
  ["M9", 367.564, 109.840],
  ["M9", 407.564, 101.840],
  ["M9", 407.564, 105.840],
  ["M9", 407.564, 109.840],
  ["M9", 447.564, 101.840],
  ["M9", 447.564, 105.840],
  ["M9", 447.564, 109.840],
  ["M9", 487.564, 101.840],
  ["M9", 487.564, 105.840],
  ["M9", 487.564, 109.840],
  ["M9", 527.564, 101.840],
  ["M9", 527.564, 105.840],
  ["M9", 527.564, 109.840],
  ["M9", 567.564, 101.840],
  ["M9", 567.564, 105.840],
  ["M9", 567.564, 109.840],
  ["M9", 607.564, 101.840],
  ["M9", 607.564, 105.840],
  ["M9", 607.564, 109.840],
  ["M9", 647.564, 101.840],
  ["M9", 647.564, 105.840],
  ["M9", 647.564, 109.840],
  ["M9", 687.564, 101.840],
  ["M9", 687.564, 105.840],
  ["M9", 687.564, 109.840],
  ["M9", 727.564, 101.840],
  ["M9", 727.564, 105.840],
  ["M9", 727.564, 109.840],
  ["M9", 767.564, 101.840],
  ["M9", 767.564, 105.840],
  ["M9", 767.564, 109.840],
  ["M9", 807.564, 101.840],
  ["M9", 807.564, 105.840],
  ["M9", 807.564, 109.840],
  ["M9", 847.564, 101.840],
  ["M9", 847.564, 105.840],
  ["M9", 847.564, 109.840],
  ["M9", 887.564, 101.840],
  ["M9", 887.564, 105.840],
  ["M9", 887.564, 109.840],
  ["M9", 927.564, 101.840],
  ["M9", 927.564, 105.840],
  ["M9", 927.564, 109.840],
  ["M9", 967.564, 101.840],
  ["M9", 967.564, 105.840],
  ["M9", 967.564, 109.840],
  ["M9", 1007.564, 101.840],
  ["M9", 1007.564, 105.840],
  ["M9", 1007.564, 109.840],
  ["M9", 1047.564, 101.840],
  ["M9", 1047.564, 105.840],
  ["M9", 1047.564, 109.840],
  ["M9", 27.564, 141.840],
  ["M9", 27.564, 145.840],
  ["M9", 27.564, 149.840],
  ["M9", 67.564, 141.840],
  ["M9", 67.564, 145.840],
  ["M9", 67.564, 149.840],
  ["M9", 107.564, 141.840],
  ["M9", 107.564, 145.840],
  ["M9", 107.564, 149.840],
  ["M9", 147.564, 141.840],
  ["M9", 147.564, 145.840],
  ["M9", 147.564, 149.840],
  ["M9", 187.564, 141.840],
  ["M9", 187.564, 145.840],
  ["M9", 187.564, 149.840],
  ["M9", 227.564, 141.840],
  ["M9", 227.564, 145.840],
  ["M9", 227.564, 149.840],
  ["M9", 267.564, 141.840],
  ["M9", 267.564, 145.840],
  ["M9", 267.564, 149.840],
  ["M9", 307.564, 141.840],
  ["M9", 307.564, 145.840],
  ["M9", 307.564, 149.840],
  ["M9", 347.564, 141.840],
  ["M9", 347.564, 145.840],
  ["M9", 347.564, 149.840],
  ["M9", 387.564, 141.840],
  ["M9", 387.564, 145.840],
  ["M9", 387.564, 149.840],
  ["M9", 427.564, 141.840],
  ["M9", 427.564, 145.840],
  ["M9", 427.564, 149.840],
  ["M9", 467.564, 141.840],
  ["M9", 467.564, 145.840],
  ["M9", 467.564, 149.840],
  ["M9", 507.564, 141.840],
  ["M9", 507.564, 145.840],
  ["M9", 507.564, 149.840],
  ["M9", 547.564, 141.840],
  ["M9", 547.564, 145.840],
  ["M9", 547.564, 149.840],
  ["M9", 587.564, 141.840],
  ["M9", 587.564, 145.840],
  ["M9", 587.564, 149.840],
  ["M9", 627.564, 141.840],
  ["M9", 627.564, 145.840],
  ["M9", 627.564, 149.840],
  ["M9", 667.564, 141.840],
  ["M9", 667.564, 145.840],
  ["M9", 667.564, 149.840],
  ["M9", 707.564, 141.840],
  ["M9", 707.564, 145.840],
  ["M9", 707.564, 149.840],
  ["M9", 747.564, 141.840],
  ["M9", 747.564, 145.840],
  ["M9", 747.564, 149.840],
  ["M9", 787.564, 141.840],
  ["M9", 787.564, 145.840],
  ["M9", 787.564, 149.840],
  ["M9", 827.564, 141.840],
  ["M9", 827.564, 145.840],
  ["M9", 827.564, 149.840],
  ["M9", 867.564, 141.840],
  ["M9", 867.564, 145.840],
  ["M9", 867.564, 149.840],
  ["M9", 907.564, 141.840],
  ["M9", 907.564, 145.840],
  ["M9", 907.564, 149.840],
  ["M9", 947.564, 141.840],
  ["M9", 947.564, 145.840],
  ["M9", 947.564, 149.840],
  ["M9", 987.564, 141.840],
  ["M9", 987.564, 145.840],
  ["M9", 987.564, 149.840],
  ["M9", 1027.564, 141.840],
  ["M9", 1027.564, 145.840],
  ["M9", 1027.564, 149.840],
  ["M9", 7.564, 181.840],
  ["M9", 7.564, 185.840],
  ["M9", 7.564, 189.840],
  ["M9", 47.564, 181.840],
  ["M9", 47.564, 185.840],
  ["M9", 47.564, 189.840],
  ["M9", 87.564, 181.840],
  ["M9", 87.564, 185.840],
  ["M9", 87.564, 189.840],
  ["M9", 127.564, 181.840],
  ["M9", 127.564, 185.840],
  ["M9", 127.564, 189.840],
  ["M9", 167.564, 181.840],
  ["M9", 167.564, 185.840],
  ["M9", 167.564, 189.840],
  ["M9", 207.564, 181.840],
  ["M9", 207.564, 185.840],
  ["M9", 207.564, 189.840],
  ["M9", 247.564, 181.840],
  ["M9", 247.564, 185.840],
  ["M9", 247.564, 189.840],
  ["M9", 287.564, 181.840],
  ["M9", 287.564, 185.840],
  ["M9", 287.564, 189.840],
  ["M9", 327.564, 181.840],
  ["M9", 327.564, 185.840],
  ["M9", 327.564, 189.840],
  ["M9", 367.564, 181.840],
  ["M9", 367.564, 185.840],
  ["M9", 367.564, 189.840],
  ["M9", 407.564, 181.840],
  ["M9", 407.564, 185.840],
  ["M9", 407.564, 189.840],
  ["M9", 447.564, 181.840],
  ["M9", 447.564, 185.840],
  ["M9", 447.564, 189.840],
  ["M9", 487.564, 181.840],
  ["M9", 487.564, 185.840],
  ["M9", 487.564, 189.840],
  ["M9", 527.564, 181.840],
  ["M9", 527.564, 185.840],
  ["M9", 527.564, 189.840],
  ["M9", 567.564, 181.840],
  ["M9", 567.564, 185.840],
  ["M9", 567.564, 189.840],
  ["M9", 607.564, 181.840],
  ["M9", 607.564, 185.840],
  ["M9", 607.564, 189.840],
  ["M9", 647.564, 181.840],
  ["M9", 647.564, 185.840],
  ["M9", 647.564, 189.840],
  ["M9", 687.564, 181.840],
  ["M9", 687.564, 185.840],
  ["M9", 687.564, 189.840],
  ["M9", 727.564, 181.840],
  ["M9", 727.564, 185.840],
  ["M9", 727.564, 189.840],
  ["M9", 767.564, 181.840],
  ["M9", 767.564, 185.840],
  ["M9", 767.564, 189.840],
  ["M9", 807.564, 181.840],
  ["M9", 807.564, 185.840],
  ["M9", 807.564, 189.840],
  ["M9", 847.564, 181.840],
  ["M9", 847.564, 185.840],
  ["M9", 847.564, 189.840],
  ["M9", 887.564, 181.840],
  ["M9", 887.564, 185.840],
  ["M9", 887.564, 189.840],
  ["M9", 927.564, 181.840],
  ["M9", 927.564, 185.840],
  ["M9", 927.564, 189.840],
  ["M9", 967.564, 181.840],
  ["M9", 967.564, 185.840],
  ["M9", 967.564, 189.840],
  ["M9", 1007.564, 181.840],
  ["M9", 1007.564, 185.840],
  ["M9", 1007.564, 189.840],
  ["M9", 1047.564, 181.840],
  ["M9", 1047.564, 185.840],
  ["M9", 1047.564, 189.840],
]
sources.VSS = [
  ["M9", 32.564, 21.840],
  ["M9", 32.564, 25.840],
  ["M9", 32.564, 29.840],
  ["M9", 72.564, 21.840],
  ["M9", 72.564, 25.840],
  ["M9", 72.564, 29.840],
  ["M9", 112.564, 21.840],
  ["M9", 112.564, 25.840],
  ["M9", 112.564, 29.840],
  ["M9", 152.564, 21.840],
  ["M9", 152.564, 25.840],
  ["M9", 152.564, 29.840],
  ["M9", 192.564, 21.840],
  ["M9", 192.564, 25.840],
  ["M9", 192.564, 29.840],
  ["M9", 232.564, 21.840],
  ["M9", 232.564, 25.840],
  ["M9", 232.564, 29.840],
  ["M9", 272.564, 21.840],
  ["M9", 272.564, 25.840],
  ["M9", 272.564, 29.840],
  ["M9", 312.564, 21.840],
  ["M9", 312.564, 25.840],
  ["M9", 312.564, 29.840],
  ["M9", 352.564, 21.840],
  ["M9", 352.564, 25.840],
  ["M9", 352.564, 29.840],
  ["M9", 392.564, 21.840],
  ["M9", 392.564, 25.840],
  ["M9", 392.564, 29.840],
  ["M9", 432.564, 21.840],
  ["M9", 432.564, 25.840],
  ["M9", 432.564, 29.840],
  ["M9", 472.564, 21.840],
  ["M9", 472.564, 25.840],
  ["M9", 472.564, 29.840],
  ["M9", 512.564, 21.840],
  ["M9", 512.564, 25.840],
  ["M9", 512.564, 29.840],
  ["M9", 552.564, 21.840],
  ["M9", 552.564, 25.840],
  ["M9", 552.564, 29.840],
  ["M9", 592.564, 21.840],
  ["M9", 592.564, 25.840],
  ["M9", 592.564, 29.840],
  ["M9", 632.564, 21.840],
  ["M9", 632.564, 25.840],
  ["M9", 632.564, 29.840],
  ["M9", 672.564, 21.840],
  ["M9", 672.564, 25.840],
  ["M9", 672.564, 29.840],
  ["M9", 712.564, 21.840],
  ["M9", 712.564, 25.840],
  ["M9", 712.564, 29.840],
  ["M9", 752.564, 21.840],
  ["M9", 752.564, 25.840],
  ["M9", 752.564, 29.840],
  ["M9", 792.564, 21.840],
  ["M9", 792.564, 25.840],
  ["M9", 792.564, 29.840],
  ["M9", 832.564, 21.840],
  ["M9", 832.564, 25.840],
  ["M9", 832.564, 29.840],
  ["M9", 872.564, 21.840],
  ["M9", 872.564, 25.840],
  ["M9", 872.564, 29.840],
  ["M9", 912.564, 21.840],
  ["M9", 912.564, 25.840],
  ["M9", 912.564, 29.840],
  ["M9", 952.564, 21.840],
  ["M9", 952.564, 25.840],
  ["M9", 952.564, 29.840],
  ["M9", 992.564, 21.840],
  ["M9", 992.564, 25.840],
  ["M9", 992.564, 29.840],
  ["M9", 1032.564, 21.840],
  ["M9", 1032.564, 25.840],
  ["M9", 1032.564, 29.840],
  ["M9", 12.564, 61.840],
  ["M9", 12.564, 65.840],
  ["M9", 12.564, 69.840],
  ["M9", 52.564, 61.840],
  ["M9", 52.564, 65.840],
  ["M9", 52.564, 69.840],
  ["M9", 92.564, 61.840],
  ["M9", 92.564, 65.840],
  ["M9", 92.564, 69.840],
  ["M9", 132.564, 61.840],
  ["M9", 132.564, 65.840],
  ["M9", 132.564, 69.840],
  ["M9", 172.564, 61.840],
  ["M9", 172.564, 65.840],
  ["M9", 172.564, 69.840],
  ["M9", 212.564, 61.840],
  ["M9", 212.564, 65.840],
  ["M9", 212.564, 69.840],
  ["M9", 252.564, 61.840],
  ["M9", 252.564, 65.840],
  ["M9", 252.564, 69.840],
  ["M9", 292.564, 61.840],
  ["M9", 292.564, 65.840],
  ["M9", 292.564, 69.840],
  ["M9", 332.564, 61.840],
  ["M9", 332.564, 65.840],
  ["M9", 332.564, 69.840],
  ["M9", 372.564, 61.840],
  ["M9", 372.564, 65.840],
  ["M9", 372.564, 69.840],
  ["M9", 412.564, 61.840],
  ["M9", 412.564, 65.840],
  ["M9", 412.564, 69.840],
  ["M9", 452.564, 61.840],
  ["M9", 452.564, 65.840],
  ["M9", 452.564, 69.840],
  ["M9", 492.564, 61.840],
  ["M9", 492.564, 65.840],
  ["M9", 492.564, 69.840],
  ["M9", 532.564, 61.840],
  ["M9", 532.564, 65.840],
  ["M9", 532.564, 69.840],
  ["M9", 572.564, 61.840],
  ["M9", 572.564, 65.840],
  ["M9", 572.564, 69.840],
  ["M9", 612.564, 61.840],
  ["M9", 612.564, 65.840],
  ["M9", 612.564, 69.840],
  ["M9", 652.564, 61.840],
  ["M9", 652.564, 65.840],
  ["M9", 652.564, 69.840],
  ["M9", 692.564, 61.840],
  ["M9", 692.564, 65.840],
  ["M9", 692.564, 69.840],
  ["M9", 732.564, 61.840],
  ["M9", 732.564, 65.840],
  ["M9", 732.564, 69.840],
  ["M9", 772.564, 61.840],
  ["M9", 772.564, 65.840],
  ["M9", 772.564, 69.840],
  ["M9", 812.564, 61.840],
  ["M9", 812.564, 65.840],
  ["M9", 812.564, 69.840],
  ["M9", 852.564, 61.840],
  ["M9", 852.564, 65.840],
  ["M9", 852.564, 69.840],
  ["M9", 892.564, 61.840],
  ["M9", 892.564, 65.840],
  ["M9", 892.564, 69.840],
  ["M9", 932.564, 61.840],
  ["M9", 932.564, 65.840],
  ["M9", 932.564, 69.840],
  ["M9", 972.564, 61.840],
  ["M9", 972.564, 65.840],
  ["M9", 972.564, 69.840],
  ["M9", 1012.564, 61.840],
  ["M9", 1012.564, 65.840],
  ["M9", 1012.564, 69.840],
  ["M9", 1052.564, 61.840],
  ["M9", 1052.564, 65.840],
  ["M9", 1052.564, 69.840],
  ["M9", 32.564, 101.840],
  ["M9", 32.564, 105.840],
  ["M9", 32.564, 109.840],
  ["M9", 72.564, 101.840],
  ["M9", 72.564, 105.840],
  ["M9", 72.564, 109.840],
  ["M9", 112.564, 101.840],
  ["M9", 112.564, 105.840],
  ["M9", 112.564, 109.840],
  ["M9", 152.564, 101.840],
  ["M9", 152.564, 105.840],
  ["M9", 152.564, 109.840],
  ["M9", 192.564, 101.840],
  ["M9", 192.564, 105.840],
  ["M9", 192.564, 109.840],
  ["M9", 232.564, 101.840],
  ["M9", 232.564, 105.840],
  ["M9", 232.564, 109.840],
  ["M9", 272.564, 101.840],
  ["M9", 272.564, 105.840],
  ["M9", 272.564, 109.840],
  ["M9", 312.564, 101.840],
  ["M9", 312.564, 105.840],
  ["M9", 312.564, 109.840],
  ["M9", 352.564, 101.840],
  ["M9", 352.564, 105.840],
  ["M9", 352.564, 109.840],
  ["M9", 392.564, 101.840],
  ["M9", 392.564, 105.840],
  ["M9", 392.564, 109.840],
  ["M9", 432.564, 101.840],
  ["M9", 432.564, 105.840],
  ["M9", 432.564, 109.840],
  ["M9", 472.564, 101.840],
  ["M9", 472.564, 105.840],
  ["M9", 472.564, 109.840],
  ["M9", 512.564, 101.840],
  ["M9", 512.564, 105.840],
  ["M9", 512.564, 109.840],
  ["M9", 552.564, 101.840],
  ["M9", 552.564, 105.840],
  ["M9", 552.564, 109.840],
  ["M9", 592.564, 101.840],
  ["M9", 592.564, 105.840],
  ["M9", 592.564, 109.840],
  ["M9", 632.564, 101.840],
  ["M9", 632.564, 105.840],
  ["M9", 632.564, 109.840],
  ["M9", 672.564, 101.840],
  ["M9", 672.564, 105.840],
  ["M9", 672.564, 109.840],
  ["M9", 712.564, 101.840],
  ["M9", 712.564, 105.840],
  ["M9", 712.564, 109.840],
  ["M9", 752.564, 101.840],
  ["M9", 752.564, 105.840],
  ["M9", 752.564, 109.840],
  ["M9", 792.564, 101.840],
  ["M9", 792.564, 105.840],
  ["M9", 792.564, 109.840],
  ["M9", 832.564, 101.840],
  ["M9", 832.564, 105.840],
  ["M9", 832.564, 109.840],
  ["M9", 872.564, 101.840],
  ["M9", 872.564, 105.840],
  ["M9", 872.564, 109.840],
  ["M9", 912.564, 101.840],
  ["M9", 912.564, 105.840],
  ["M9", 912.564, 109.840],
  ["M9", 952.564, 101.840],
  ["M9", 952.564, 105.840],
  ["M9", 952.564, 109.840],
  ["M9", 992.564, 101.840],
  ["M9", 992.564, 105.840],
  ["M9", 992.564, 109.840],
  ["M9", 1032.564, 101.840],
  ["M9", 1032.564, 105.840],
  ["M9", 1032.564, 109.840],
  ["M9", 12.564, 141.840],
  ["M9", 12.564, 145.840],
  ["M9", 12.564, 149.840],
  ["M9", 52.564, 141.840],
  ["M9", 52.564, 145.840],
  ["M9", 52.564, 149.840],
  ["M9", 92.564, 141.840],
  ["M9", 92.564, 145.840],
  ["M9", 92.564, 149.840],
  ["M9", 132.564, 141.840],
  ["M9", 132.564, 145.840],
  ["M9", 132.564, 149.840],
  ["M9", 172.564, 141.840],
  ["M9", 172.564, 145.840],
  ["M9", 172.564, 149.840],
  ["M9", 212.564, 141.840],
  ["M9", 212.564, 145.840],
  ["M9", 212.564, 149.840],
  ["M9", 252.564, 141.840],
  ["M9", 252.564, 145.840],
  ["M9", 252.564, 149.840],
  ["M9", 292.564, 141.840],
  ["M9", 292.564, 145.840],
  ["M9", 292.564, 149.840],
  ["M9", 332.564, 141.840],
  ["M9", 332.564, 145.840],
  ["M9", 332.564, 149.840],
  ["M9", 372.564, 141.840],
  ["M9", 372.564, 145.840],
  ["M9", 372.564, 149.840],
  ["M9", 412.564, 141.840],
  ["M9", 412.564, 145.840],
  ["M9", 412.564, 149.840],
  ["M9", 452.564, 141.840],
  ["M9", 452.564, 145.840],
  ["M9", 452.564, 149.840],
  ["M9", 492.564, 141.840],
  ["M9", 492.564, 145.840],
  ["M9", 492.564, 149.840],
  ["M9", 532.564, 141.840],
  ["M9", 532.564, 145.840],
  ["M9", 532.564, 149.840],
  ["M9", 572.564, 141.840],
  ["M9", 572.564, 145.840],
  ["M9", 572.564, 149.840],
  ["M9", 612.564, 141.840],
  ["M9", 612.564, 145.840],
  ["M9", 612.564, 149.840],
  ["M9", 652.564, 141.840],
  ["M9", 652.564, 145.840],
  ["M9", 652.564, 149.840],
  ["M9", 692.564, 141.840],
  ["M9", 692.564, 145.840],
  ["M9", 692.564, 149.840],
  ["M9", 732.564, 141.840],
  ["M9", 732.564, 145.840],
  ["M9", 732.564, 149.840],
  ["M9", 772.564, 141.840],
  ["M9", 772.564, 145.840],
  ["M9", 772.564, 149.840],
  ["M9", 812.564, 141.840],
  ["M9", 812.564, 145.840],
  ["M9", 812.564, 149.840],
  ["M9", 852.564, 141.840],
  ["M9", 852.564, 145.840],
  ["M9", 852.564, 149.840],
  ["M9", 892.564, 141.840],
  ["M9", 892.564, 145.840],
  ["M9", 892.564, 149.840],
  ["M9", 932.564, 141.840],
  ["M9", 932.564, 145.840],
  ["M9", 932.564, 149.840],
  ["M9", 972.564, 141.840],
  ["M9", 972.564, 145.840],
  ["M9", 972.564, 149.840],
  ["M9", 1012.564, 141.840],
  ["M9", 1012.564, 145.840],
  ["M9", 1012.564, 149.840],
  ["M9", 1052.564, 141.840],
  ["M9", 1052.564, 145.840],
  ["M9", 1052.564, 149.840],
  ["M9", 32.564, 181.840],
  ["M9", 32.564, 185.840],
  ["M9", 32.564, 189.840],
  ["M9", 72.564, 181.840],
  ["M9", 72.564, 185.840],
  ["M9", 72.564, 189.840],
  ["M9", 112.564, 181.840],
  ["M9", 112.564, 185.840],
  ["M9", 112.564, 189.840],
  ["M9", 152.564, 181.840],
  ["M9", 152.564, 185.840],
  ["M9", 152.564, 189.840],
  ["M9", 192.564, 181.840],
  ["M9", 192.564, 185.840],
  ["M9", 192.564, 189.840],
  ["M9", 232.564, 181.840],
  ["M9", 232.564, 185.840],
  ["M9", 232.564, 189.840],
  ["M9", 272.564, 181.840],
  ["M9", 272.564, 185.840],
  ["M9", 272.564, 189.840],
  ["M9", 312.564, 181.840],
  ["M9", 312.564, 185.840],
  ["M9", 312.564, 189.840],
  ["M9", 352.564, 181.840],
  ["M9", 352.564, 185.840],
  ["M9", 352.564, 189.840],
  ["M9", 392.564, 181.840],
  ["M9", 392.564, 185.840],
  ["M9", 392.564, 189.840],
  ["M9", 432.564, 181.840],
  ["M9", 432.564, 185.840],
  ["M9", 432.564, 189.840],
  ["M9", 472.564, 181.840],
  ["M9", 472.564, 185.840],
  ["M9", 472.564, 189.840],
  ["M9", 512.564, 181.840],
  ["M9", 512.564, 185.840],
  ["M9", 512.564, 189.840],
  ["M9", 552.564, 181.840],
  ["M9", 552.564, 185.840],
  ["M9", 552.564, 189.840],
  ["M9", 592.564, 181.840],
  ["M9", 592.564, 185.840],
  ["M9", 592.564, 189.840],
  ["M9", 632.564, 181.840],
  ["M9", 632.564, 185.840],
  ["M9", 632.564, 189.840],
  ["M9", 672.564, 181.840],
  ["M9", 672.564, 185.840],
  ["M9", 672.564, 189.840],
  ["M9", 712.564, 181.840],
  ["M9", 712.564, 185.840],
  ["M9", 712.564, 189.840],
  ["M9", 752.564, 181.840],
  ["M9", 752.564, 185.840],
  ["M9", 752.564, 189.840],
  ["M9", 792.564, 181.840],
  ["M9", 792.564, 185.840],
  ["M9", 792.564, 189.840],
  ["M9", 832.564, 181.840],
  ["M9", 832.564, 185.840],
  ["M9", 832.564, 189.840],
  ["M9", 872.564, 181.840],
  ["M9", 872.564, 185.840],
  ["M9", 872.564, 189.840],
  ["M9", 912.564, 181.840],
  ["M9", 912.564, 185.840],
  ["M9", 912.564, 189.840],
  ["M9", 952.564, 181.840],
  ["M9", 952.564, 185.840],
  ["M9", 952.564, 189.840],
  ["M9", 992.564, 181.840],
  ["M9", 992.564, 185.840],
  ["M9", 992.564, 189.840],
  ["M9", 1032.564, 181.840],
  ["M9", 1032.564, 185.840],
  ["M9", 1032.564, 189.840],
]

# Unread inputs
# Only the six ERROR flags can be written over APB, and the descriptor word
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
