# Conversano-SMF slice sign-off, ECO revision
include = "signoff/smf_slice.limits.toml"
name = "smf_slice-$variant"
design = "$eco/designs/smf_slice.json"

# Build folders of the ECO revision and of the routed base it starts from;
# both can be set with -D
[vars]
variant = "eco"
eco = "build/eco"
base = "build"

[files]
synth = "$eco/slice/synth/smf_slice.v"
def = "$eco/slice/6_final.def"
gds = "$eco/slice/6_final.gds"

# Frozen base
# Macros, pins, the outline and the clock tree stay as routed in the base,
# and no cell of the base moves. The patch removes the gates whose outputs
# its own cells take over, as make eco-slice-cells lists them, and its three
# flops join an existing clock leaf.
[frozen]
start = "$base/smf_slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_14838_", "_14841_", "_14850_", "_14851_", "_14860_", "_14864_", "_14865_", "_14866_",
          "_19997_", "rebuffer1327", "u_arbiter.fill_denials*", "u_arbiter.fill_due*"]
reason = "ECO 1 replaces the gates that decide the A and B grants and the fill's bank conflict, and adds the denial count and due flag"

# Own targets
# The ECO adds, moves or resizes at most 1% of the base's 24,492 cells
# (scripts/eco_cells.py counts them without filler, tap and decap cells).
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_moved + cells_resized"
max = 244

# Modes
# One constraints file; SDC_MODE sets the case analysis of each mode.
[[mode]]
name = "func"
sdc = ["constraints/smf_slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/smf_slice.sdc"]
vars = { SDC_MODE = "shift" }

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# Port budgets
# Each is the time spent outside the slice in its pipeline stage, counted
# from the mean clock arrival at the slice's registers.

# Clock from the top's tree
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

# Commands from the control strip, across up to seven slices
[[timing.port]]
name = ["fill_cmd_valid", "fill_cmd_row", "fill_cmd_write",
        "step_a_valid", "step_a_row", "step_a_mask", "step_a_transpose", "step_a_block", "step_a_cycle", "step_a_stage_row",
        "step_b_valid", "step_b_row", "step_b_mask", "step_b_transpose", "step_b_block", "step_b_cycle", "step_b_stage_row",
        "pop_a_valid", "pop_a_row", "pop_b_valid", "pop_b_row"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"

# Slice number, tied to a constant at the top through a tie cell and a buffer
[[timing.port]]
name = ["slice_id"]
input_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_L"

# Fill row, straight from the top's north port
[[timing.port]]
name = ["fill_data"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"

# Crossbar destination registers and the reset register, in the channel west of the slice
[[timing.port]]
name = ["xbar_a_data", "xbar_b_data", "rst_n"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"

# Read registers to the crossbar
[[timing.port]]
name = ["rd_a_valid", "rd_a_mask", "rd_a_data", "rd_b_valid", "rd_b_mask", "rd_b_data"]
output_ns = [0.0, 0.640]
load_ff = 5.0

# Reports to the control strip
[[timing.port]]
name = ["step_a_pop", "step_b_pop", "fill_pop", "stage_a_write", "stage_b_write"]
output_ns = [0.0, 0.600]
load_ff = 5.0

# Operand rows to the top's south ports
[[timing.port]]
name = ["opa_data", "opb_data"]
output_ns = [0.0, 0.465]
load_ff = 5.0

# Scan, at half of either clock
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in"]
input_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 50.0]
load_ff = 5.0

# Power
# The top feeds the slice only through the via stacks under its M8 drop
# straps, so the slice's M5 stripes are fed at those points and nowhere
# else, and the current runs along M5 between them. The points are written
# by scripts/slice_ir_sources.py from the drop straps in flow/slice/config.mk
# and the stripes of the routed slice.
[power]
mode = "func"
sources.VDD = [
  ["M5", 4.332, 16.270],
  ["M5", 4.332, 23.270],
  ["M5", 4.332, 56.270],
  ["M5", 4.332, 63.270],
  ["M5", 4.332, 96.270],
  ["M5", 4.332, 103.270],
  ["M5", 4.332, 136.270],
  ["M5", 4.332, 143.270],
  ["M5", 4.332, 176.270],
  ["M5", 4.332, 183.270],
  ["M5", 6.540, 16.270],
  ["M5", 6.540, 23.270],
  ["M5", 6.540, 56.270],
  ["M5", 6.540, 63.270],
  ["M5", 6.540, 96.270],
  ["M5", 6.540, 103.270],
  ["M5", 6.540, 136.270],
  ["M5", 6.540, 143.270],
  ["M5", 6.540, 176.270],
  ["M5", 6.540, 183.270],
  ["M5", 8.748, 16.270],
  ["M5", 8.748, 23.270],
  ["M5", 8.748, 56.270],
  ["M5", 8.748, 63.270],
  ["M5", 8.748, 96.270],
  ["M5", 8.748, 103.270],
  ["M5", 8.748, 136.270],
  ["M5", 8.748, 143.270],
  ["M5", 8.748, 176.270],
  ["M5", 8.748, 183.270],
  ["M5", 10.956, 16.270],
  ["M5", 10.956, 23.270],
  ["M5", 10.956, 56.270],
  ["M5", 10.956, 63.270],
  ["M5", 10.956, 96.270],
  ["M5", 10.956, 103.270],
  ["M5", 10.956, 136.270],
  ["M5", 10.956, 143.270],
  ["M5", 10.956, 176.270],
  ["M5", 10.956, 183.270],
  ["M5", 13.164, 16.270],
  ["M5", 13.164, 23.270],
  ["M5", 13.164, 56.270],
  ["M5", 13.164, 63.270],
  ["M5", 13.164, 96.270],
  ["M5", 13.164, 103.270],
  ["M5", 13.164, 136.270],
  ["M5", 13.164, 143.270],
  ["M5", 13.164, 176.270],
  ["M5", 13.164, 183.270],
  ["M5", 15.372, 16.270],
  ["M5", 15.372, 23.270],
  ["M5", 15.372, 56.270],
  ["M5", 15.372, 63.270],
  ["M5", 15.372, 96.270],
  ["M5", 15.372, 103.270],
  ["M5", 15.372, 136.270],
  ["M5", 15.372, 143.270],
  ["M5", 15.372, 176.270],
  ["M5", 15.372, 183.270],
  ["M5", 17.580, 16.270],
  ["M5", 17.580, 23.270],
  ["M5", 17.580, 56.270],
  ["M5", 17.580, 63.270],
  ["M5", 17.580, 96.270],
  ["M5", 17.580, 103.270],
  ["M5", 17.580, 136.270],
  ["M5", 17.580, 143.270],
  ["M5", 17.580, 176.270],
  ["M5", 17.580, 183.270],
  ["M5", 19.788, 16.270],
  ["M5", 19.788, 23.270],
  ["M5", 19.788, 56.270],
  ["M5", 19.788, 63.270],
  ["M5", 19.788, 96.270],
  ["M5", 19.788, 103.270],
  ["M5", 19.788, 136.270],
  ["M5", 19.788, 143.270],
  ["M5", 19.788, 176.270],
  ["M5", 19.788, 183.270],
  ["M5", 21.996, 16.270],
  ["M5", 21.996, 23.270],
  ["M5", 21.996, 56.270],
  ["M5", 21.996, 63.270],
  ["M5", 21.996, 96.270],
  ["M5", 21.996, 103.270],
  ["M5", 21.996, 136.270],
  ["M5", 21.996, 143.270],
  ["M5", 21.996, 176.270],
  ["M5", 21.996, 183.270],
  ["M5", 24.204, 16.270],
  ["M5", 24.204, 23.270],
  ["M5", 24.204, 56.270],
  ["M5", 24.204, 63.270],
  ["M5", 24.204, 96.270],
  ["M5", 24.204, 103.270],
  ["M5", 24.204, 136.270],
  ["M5", 24.204, 143.270],
  ["M5", 24.204, 176.270],
  ["M5", 24.204, 183.270],
  ["M5", 26.412, 16.270],
  ["M5", 26.412, 23.270],
  ["M5", 26.412, 56.270],
  ["M5", 26.412, 63.270],
  ["M5", 26.412, 96.270],
  ["M5", 26.412, 103.270],
  ["M5", 26.412, 136.270],
  ["M5", 26.412, 143.270],
  ["M5", 26.412, 176.270],
  ["M5", 26.412, 183.270],
  ["M5", 28.620, 16.270],
  ["M5", 28.620, 23.270],
  ["M5", 28.620, 56.270],
  ["M5", 28.620, 63.270],
  ["M5", 28.620, 96.270],
  ["M5", 28.620, 103.270],
  ["M5", 28.620, 136.270],
  ["M5", 28.620, 143.270],
  ["M5", 28.620, 176.270],
  ["M5", 28.620, 183.270],
  ["M5", 30.828, 16.270],
  ["M5", 30.828, 23.270],
  ["M5", 30.828, 56.270],
  ["M5", 30.828, 63.270],
  ["M5", 30.828, 96.270],
  ["M5", 30.828, 103.270],
  ["M5", 30.828, 136.270],
  ["M5", 30.828, 143.270],
  ["M5", 30.828, 176.270],
  ["M5", 30.828, 183.270],
  ["M5", 33.036, 16.270],
  ["M5", 33.036, 23.270],
  ["M5", 33.036, 56.270],
  ["M5", 33.036, 63.270],
  ["M5", 33.036, 96.270],
  ["M5", 33.036, 103.270],
  ["M5", 33.036, 136.270],
  ["M5", 33.036, 143.270],
  ["M5", 33.036, 176.270],
  ["M5", 33.036, 183.270],
  ["M5", 35.244, 16.270],
  ["M5", 35.244, 23.270],
  ["M5", 35.244, 56.270],
  ["M5", 35.244, 63.270],
  ["M5", 35.244, 96.270],
  ["M5", 35.244, 103.270],
  ["M5", 35.244, 136.270],
  ["M5", 35.244, 143.270],
  ["M5", 35.244, 176.270],
  ["M5", 35.244, 183.270],
  ["M5", 37.452, 16.270],
  ["M5", 37.452, 23.270],
  ["M5", 37.452, 56.270],
  ["M5", 37.452, 63.270],
  ["M5", 37.452, 96.270],
  ["M5", 37.452, 103.270],
  ["M5", 37.452, 136.270],
  ["M5", 37.452, 143.270],
  ["M5", 37.452, 176.270],
  ["M5", 37.452, 183.270],
  ["M5", 39.660, 16.270],
  ["M5", 39.660, 23.270],
  ["M5", 39.660, 56.270],
  ["M5", 39.660, 63.270],
  ["M5", 39.660, 96.270],
  ["M5", 39.660, 103.270],
  ["M5", 39.660, 136.270],
  ["M5", 39.660, 143.270],
  ["M5", 39.660, 176.270],
  ["M5", 39.660, 183.270],
  ["M5", 41.868, 16.270],
  ["M5", 41.868, 23.270],
  ["M5", 41.868, 56.270],
  ["M5", 41.868, 63.270],
  ["M5", 41.868, 96.270],
  ["M5", 41.868, 103.270],
  ["M5", 41.868, 136.270],
  ["M5", 41.868, 143.270],
  ["M5", 41.868, 176.270],
  ["M5", 41.868, 183.270],
  ["M5", 44.076, 16.270],
  ["M5", 44.076, 23.270],
  ["M5", 44.076, 56.270],
  ["M5", 44.076, 63.270],
  ["M5", 44.076, 96.270],
  ["M5", 44.076, 103.270],
  ["M5", 44.076, 136.270],
  ["M5", 44.076, 143.270],
  ["M5", 44.076, 176.270],
  ["M5", 44.076, 183.270],
  ["M5", 46.284, 16.270],
  ["M5", 46.284, 23.270],
  ["M5", 46.284, 56.270],
  ["M5", 46.284, 63.270],
  ["M5", 46.284, 96.270],
  ["M5", 46.284, 103.270],
  ["M5", 46.284, 136.270],
  ["M5", 46.284, 143.270],
  ["M5", 46.284, 176.270],
  ["M5", 46.284, 183.270],
  ["M5", 48.492, 16.270],
  ["M5", 48.492, 23.270],
  ["M5", 48.492, 56.270],
  ["M5", 48.492, 63.270],
  ["M5", 48.492, 96.270],
  ["M5", 48.492, 103.270],
  ["M5", 48.492, 136.270],
  ["M5", 48.492, 143.270],
  ["M5", 48.492, 176.270],
  ["M5", 48.492, 183.270],
  ["M5", 50.700, 16.270],
  ["M5", 50.700, 23.270],
  ["M5", 50.700, 56.270],
  ["M5", 50.700, 63.270],
  ["M5", 50.700, 96.270],
  ["M5", 50.700, 103.270],
  ["M5", 50.700, 136.270],
  ["M5", 50.700, 143.270],
  ["M5", 50.700, 176.270],
  ["M5", 50.700, 183.270],
  ["M5", 52.908, 16.270],
  ["M5", 52.908, 23.270],
  ["M5", 52.908, 56.270],
  ["M5", 52.908, 63.270],
  ["M5", 52.908, 96.270],
  ["M5", 52.908, 103.270],
  ["M5", 52.908, 136.270],
  ["M5", 52.908, 143.270],
  ["M5", 52.908, 176.270],
  ["M5", 52.908, 183.270],
  ["M5", 55.116, 16.270],
  ["M5", 55.116, 23.270],
  ["M5", 55.116, 56.270],
  ["M5", 55.116, 63.270],
  ["M5", 55.116, 96.270],
  ["M5", 55.116, 103.270],
  ["M5", 55.116, 136.270],
  ["M5", 55.116, 143.270],
  ["M5", 55.116, 176.270],
  ["M5", 55.116, 183.270],
  ["M5", 57.324, 16.270],
  ["M5", 57.324, 23.270],
  ["M5", 57.324, 56.270],
  ["M5", 57.324, 63.270],
  ["M5", 57.324, 96.270],
  ["M5", 57.324, 103.270],
  ["M5", 57.324, 136.270],
  ["M5", 57.324, 143.270],
  ["M5", 57.324, 176.270],
  ["M5", 57.324, 183.270],
  ["M5", 59.532, 16.270],
  ["M5", 59.532, 23.270],
  ["M5", 59.532, 56.270],
  ["M5", 59.532, 63.270],
  ["M5", 59.532, 96.270],
  ["M5", 59.532, 103.270],
  ["M5", 59.532, 136.270],
  ["M5", 59.532, 143.270],
  ["M5", 59.532, 176.270],
  ["M5", 59.532, 183.270],
  ["M5", 61.740, 16.270],
  ["M5", 61.740, 23.270],
  ["M5", 61.740, 56.270],
  ["M5", 61.740, 63.270],
  ["M5", 61.740, 96.270],
  ["M5", 61.740, 103.270],
  ["M5", 61.740, 136.270],
  ["M5", 61.740, 143.270],
  ["M5", 61.740, 176.270],
  ["M5", 61.740, 183.270],
  ["M5", 63.948, 16.270],
  ["M5", 63.948, 23.270],
  ["M5", 63.948, 56.270],
  ["M5", 63.948, 63.270],
  ["M5", 63.948, 96.270],
  ["M5", 63.948, 103.270],
  ["M5", 63.948, 136.270],
  ["M5", 63.948, 143.270],
  ["M5", 63.948, 176.270],
  ["M5", 63.948, 183.270],
  ["M5", 66.156, 16.270],
  ["M5", 66.156, 23.270],
  ["M5", 66.156, 56.270],
  ["M5", 66.156, 63.270],
  ["M5", 66.156, 96.270],
  ["M5", 66.156, 103.270],
  ["M5", 66.156, 136.270],
  ["M5", 66.156, 143.270],
  ["M5", 66.156, 176.270],
  ["M5", 66.156, 183.270],
  ["M5", 68.364, 16.270],
  ["M5", 68.364, 23.270],
  ["M5", 68.364, 56.270],
  ["M5", 68.364, 63.270],
  ["M5", 68.364, 96.270],
  ["M5", 68.364, 103.270],
  ["M5", 68.364, 136.270],
  ["M5", 68.364, 143.270],
  ["M5", 68.364, 176.270],
  ["M5", 68.364, 183.270],
  ["M5", 70.572, 16.270],
  ["M5", 70.572, 23.270],
  ["M5", 70.572, 56.270],
  ["M5", 70.572, 63.270],
  ["M5", 70.572, 96.270],
  ["M5", 70.572, 103.270],
  ["M5", 70.572, 136.270],
  ["M5", 70.572, 143.270],
  ["M5", 70.572, 176.270],
  ["M5", 70.572, 183.270],
  ["M5", 72.780, 16.270],
  ["M5", 72.780, 23.270],
  ["M5", 72.780, 56.270],
  ["M5", 72.780, 63.270],
  ["M5", 72.780, 96.270],
  ["M5", 72.780, 103.270],
  ["M5", 72.780, 136.270],
  ["M5", 72.780, 143.270],
  ["M5", 72.780, 176.270],
  ["M5", 72.780, 183.270],
  ["M5", 74.988, 16.270],
  ["M5", 74.988, 23.270],
  ["M5", 74.988, 56.270],
  ["M5", 74.988, 63.270],
  ["M5", 74.988, 96.270],
  ["M5", 74.988, 103.270],
  ["M5", 74.988, 136.270],
  ["M5", 74.988, 143.270],
  ["M5", 74.988, 176.270],
  ["M5", 74.988, 183.270],
  ["M5", 77.196, 16.270],
  ["M5", 77.196, 23.270],
  ["M5", 77.196, 56.270],
  ["M5", 77.196, 63.270],
  ["M5", 77.196, 96.270],
  ["M5", 77.196, 103.270],
  ["M5", 77.196, 136.270],
  ["M5", 77.196, 143.270],
  ["M5", 77.196, 176.270],
  ["M5", 77.196, 183.270],
  ["M5", 79.404, 16.270],
  ["M5", 79.404, 23.270],
  ["M5", 79.404, 56.270],
  ["M5", 79.404, 63.270],
  ["M5", 79.404, 96.270],
  ["M5", 79.404, 103.270],
  ["M5", 79.404, 136.270],
  ["M5", 79.404, 143.270],
  ["M5", 79.404, 176.270],
  ["M5", 79.404, 183.270],
  ["M5", 81.612, 16.270],
  ["M5", 81.612, 23.270],
  ["M5", 81.612, 56.270],
  ["M5", 81.612, 63.270],
  ["M5", 81.612, 96.270],
  ["M5", 81.612, 103.270],
  ["M5", 81.612, 136.270],
  ["M5", 81.612, 143.270],
  ["M5", 81.612, 176.270],
  ["M5", 81.612, 183.270],
  ["M5", 83.820, 16.270],
  ["M5", 83.820, 23.270],
  ["M5", 83.820, 56.270],
  ["M5", 83.820, 63.270],
  ["M5", 83.820, 96.270],
  ["M5", 83.820, 103.270],
  ["M5", 83.820, 136.270],
  ["M5", 83.820, 143.270],
  ["M5", 83.820, 176.270],
  ["M5", 83.820, 183.270],
  ["M5", 86.028, 16.270],
  ["M5", 86.028, 23.270],
  ["M5", 86.028, 56.270],
  ["M5", 86.028, 63.270],
  ["M5", 86.028, 96.270],
  ["M5", 86.028, 103.270],
  ["M5", 86.028, 136.270],
  ["M5", 86.028, 143.270],
  ["M5", 86.028, 176.270],
  ["M5", 86.028, 183.270],
  ["M5", 88.236, 16.270],
  ["M5", 88.236, 23.270],
  ["M5", 88.236, 56.270],
  ["M5", 88.236, 63.270],
  ["M5", 88.236, 96.270],
  ["M5", 88.236, 103.270],
  ["M5", 88.236, 136.270],
  ["M5", 88.236, 143.270],
  ["M5", 88.236, 176.270],
  ["M5", 88.236, 183.270],
  ["M5", 90.444, 16.270],
  ["M5", 90.444, 23.270],
  ["M5", 90.444, 56.270],
  ["M5", 90.444, 63.270],
  ["M5", 90.444, 96.270],
  ["M5", 90.444, 103.270],
  ["M5", 90.444, 136.270],
  ["M5", 90.444, 143.270],
  ["M5", 90.444, 176.270],
  ["M5", 90.444, 183.270],
  ["M5", 92.652, 16.270],
  ["M5", 92.652, 23.270],
  ["M5", 92.652, 56.270],
  ["M5", 92.652, 63.270],
  ["M5", 92.652, 96.270],
  ["M5", 92.652, 103.270],
  ["M5", 92.652, 136.270],
  ["M5", 92.652, 143.270],
  ["M5", 92.652, 176.270],
  ["M5", 92.652, 183.270],
  ["M5", 94.860, 16.270],
  ["M5", 94.860, 23.270],
  ["M5", 94.860, 56.270],
  ["M5", 94.860, 63.270],
  ["M5", 94.860, 96.270],
  ["M5", 94.860, 103.270],
  ["M5", 94.860, 136.270],
  ["M5", 94.860, 143.270],
  ["M5", 94.860, 176.270],
  ["M5", 94.860, 183.270],
  ["M5", 97.068, 16.270],
  ["M5", 97.068, 23.270],
  ["M5", 97.068, 56.270],
  ["M5", 97.068, 63.270],
  ["M5", 97.068, 96.270],
  ["M5", 97.068, 103.270],
  ["M5", 97.068, 136.270],
  ["M5", 97.068, 143.270],
  ["M5", 97.068, 176.270],
  ["M5", 97.068, 183.270],
  ["M5", 99.276, 16.270],
  ["M5", 99.276, 23.270],
  ["M5", 99.276, 56.270],
  ["M5", 99.276, 63.270],
  ["M5", 99.276, 96.270],
  ["M5", 99.276, 103.270],
  ["M5", 99.276, 136.270],
  ["M5", 99.276, 143.270],
  ["M5", 99.276, 176.270],
  ["M5", 99.276, 183.270],
  ["M5", 101.484, 16.270],
  ["M5", 101.484, 23.270],
  ["M5", 101.484, 56.270],
  ["M5", 101.484, 63.270],
  ["M5", 101.484, 96.270],
  ["M5", 101.484, 103.270],
  ["M5", 101.484, 136.270],
  ["M5", 101.484, 143.270],
  ["M5", 101.484, 176.270],
  ["M5", 101.484, 183.270],
  ["M5", 103.692, 16.270],
  ["M5", 103.692, 23.270],
  ["M5", 103.692, 56.270],
  ["M5", 103.692, 63.270],
  ["M5", 103.692, 96.270],
  ["M5", 103.692, 103.270],
  ["M5", 103.692, 136.270],
  ["M5", 103.692, 143.270],
  ["M5", 103.692, 176.270],
  ["M5", 103.692, 183.270],
  ["M5", 105.900, 16.270],
  ["M5", 105.900, 23.270],
  ["M5", 105.900, 56.270],
  ["M5", 105.900, 63.270],
  ["M5", 105.900, 96.270],
  ["M5", 105.900, 103.270],
  ["M5", 105.900, 136.270],
  ["M5", 105.900, 143.270],
  ["M5", 105.900, 176.270],
  ["M5", 105.900, 183.270],
  ["M5", 108.108, 16.270],
  ["M5", 108.108, 23.270],
  ["M5", 108.108, 56.270],
  ["M5", 108.108, 63.270],
  ["M5", 108.108, 96.270],
  ["M5", 108.108, 103.270],
  ["M5", 108.108, 136.270],
  ["M5", 108.108, 143.270],
  ["M5", 108.108, 176.270],
  ["M5", 108.108, 183.270],
  ["M5", 110.316, 16.270],
  ["M5", 110.316, 23.270],
  ["M5", 110.316, 56.270],
  ["M5", 110.316, 63.270],
  ["M5", 110.316, 96.270],
  ["M5", 110.316, 103.270],
  ["M5", 110.316, 136.270],
  ["M5", 110.316, 143.270],
  ["M5", 110.316, 176.270],
  ["M5", 110.316, 183.270],
  ["M5", 112.524, 16.270],
  ["M5", 112.524, 23.270],
  ["M5", 112.524, 56.270],
  ["M5", 112.524, 63.270],
  ["M5", 112.524, 96.270],
  ["M5", 112.524, 103.270],
  ["M5", 112.524, 136.270],
  ["M5", 112.524, 143.270],
  ["M5", 112.524, 176.270],
  ["M5", 112.524, 183.270],
  ["M5", 114.732, 16.270],
  ["M5", 114.732, 23.270],
  ["M5", 114.732, 56.270],
  ["M5", 114.732, 63.270],
  ["M5", 114.732, 96.270],
  ["M5", 114.732, 103.270],
  ["M5", 114.732, 136.270],
  ["M5", 114.732, 143.270],
  ["M5", 114.732, 176.270],
  ["M5", 114.732, 183.270],
]
sources.VSS = [
  ["M5", 3.228, 19.770],
  ["M5", 3.228, 26.770],
  ["M5", 3.228, 59.770],
  ["M5", 3.228, 66.770],
  ["M5", 3.228, 99.770],
  ["M5", 3.228, 106.770],
  ["M5", 3.228, 139.770],
  ["M5", 3.228, 146.770],
  ["M5", 3.228, 179.770],
  ["M5", 3.228, 186.770],
  ["M5", 5.436, 19.770],
  ["M5", 5.436, 26.770],
  ["M5", 5.436, 59.770],
  ["M5", 5.436, 66.770],
  ["M5", 5.436, 99.770],
  ["M5", 5.436, 106.770],
  ["M5", 5.436, 139.770],
  ["M5", 5.436, 146.770],
  ["M5", 5.436, 179.770],
  ["M5", 5.436, 186.770],
  ["M5", 7.644, 19.770],
  ["M5", 7.644, 26.770],
  ["M5", 7.644, 59.770],
  ["M5", 7.644, 66.770],
  ["M5", 7.644, 99.770],
  ["M5", 7.644, 106.770],
  ["M5", 7.644, 139.770],
  ["M5", 7.644, 146.770],
  ["M5", 7.644, 179.770],
  ["M5", 7.644, 186.770],
  ["M5", 9.852, 19.770],
  ["M5", 9.852, 26.770],
  ["M5", 9.852, 59.770],
  ["M5", 9.852, 66.770],
  ["M5", 9.852, 99.770],
  ["M5", 9.852, 106.770],
  ["M5", 9.852, 139.770],
  ["M5", 9.852, 146.770],
  ["M5", 9.852, 179.770],
  ["M5", 9.852, 186.770],
  ["M5", 12.060, 19.770],
  ["M5", 12.060, 26.770],
  ["M5", 12.060, 59.770],
  ["M5", 12.060, 66.770],
  ["M5", 12.060, 99.770],
  ["M5", 12.060, 106.770],
  ["M5", 12.060, 139.770],
  ["M5", 12.060, 146.770],
  ["M5", 12.060, 179.770],
  ["M5", 12.060, 186.770],
  ["M5", 14.268, 19.770],
  ["M5", 14.268, 26.770],
  ["M5", 14.268, 59.770],
  ["M5", 14.268, 66.770],
  ["M5", 14.268, 99.770],
  ["M5", 14.268, 106.770],
  ["M5", 14.268, 139.770],
  ["M5", 14.268, 146.770],
  ["M5", 14.268, 179.770],
  ["M5", 14.268, 186.770],
  ["M5", 16.476, 19.770],
  ["M5", 16.476, 26.770],
  ["M5", 16.476, 59.770],
  ["M5", 16.476, 66.770],
  ["M5", 16.476, 99.770],
  ["M5", 16.476, 106.770],
  ["M5", 16.476, 139.770],
  ["M5", 16.476, 146.770],
  ["M5", 16.476, 179.770],
  ["M5", 16.476, 186.770],
  ["M5", 18.684, 19.770],
  ["M5", 18.684, 26.770],
  ["M5", 18.684, 59.770],
  ["M5", 18.684, 66.770],
  ["M5", 18.684, 99.770],
  ["M5", 18.684, 106.770],
  ["M5", 18.684, 139.770],
  ["M5", 18.684, 146.770],
  ["M5", 18.684, 179.770],
  ["M5", 18.684, 186.770],
  ["M5", 20.892, 19.770],
  ["M5", 20.892, 26.770],
  ["M5", 20.892, 59.770],
  ["M5", 20.892, 66.770],
  ["M5", 20.892, 99.770],
  ["M5", 20.892, 106.770],
  ["M5", 20.892, 139.770],
  ["M5", 20.892, 146.770],
  ["M5", 20.892, 179.770],
  ["M5", 20.892, 186.770],
  ["M5", 23.100, 19.770],
  ["M5", 23.100, 26.770],
  ["M5", 23.100, 59.770],
  ["M5", 23.100, 66.770],
  ["M5", 23.100, 99.770],
  ["M5", 23.100, 106.770],
  ["M5", 23.100, 139.770],
  ["M5", 23.100, 146.770],
  ["M5", 23.100, 179.770],
  ["M5", 23.100, 186.770],
  ["M5", 25.308, 19.770],
  ["M5", 25.308, 26.770],
  ["M5", 25.308, 59.770],
  ["M5", 25.308, 66.770],
  ["M5", 25.308, 99.770],
  ["M5", 25.308, 106.770],
  ["M5", 25.308, 139.770],
  ["M5", 25.308, 146.770],
  ["M5", 25.308, 179.770],
  ["M5", 25.308, 186.770],
  ["M5", 27.516, 19.770],
  ["M5", 27.516, 26.770],
  ["M5", 27.516, 59.770],
  ["M5", 27.516, 66.770],
  ["M5", 27.516, 99.770],
  ["M5", 27.516, 106.770],
  ["M5", 27.516, 139.770],
  ["M5", 27.516, 146.770],
  ["M5", 27.516, 179.770],
  ["M5", 27.516, 186.770],
  ["M5", 29.724, 19.770],
  ["M5", 29.724, 26.770],
  ["M5", 29.724, 59.770],
  ["M5", 29.724, 66.770],
  ["M5", 29.724, 99.770],
  ["M5", 29.724, 106.770],
  ["M5", 29.724, 139.770],
  ["M5", 29.724, 146.770],
  ["M5", 29.724, 179.770],
  ["M5", 29.724, 186.770],
  ["M5", 31.932, 19.770],
  ["M5", 31.932, 26.770],
  ["M5", 31.932, 59.770],
  ["M5", 31.932, 66.770],
  ["M5", 31.932, 99.770],
  ["M5", 31.932, 106.770],
  ["M5", 31.932, 139.770],
  ["M5", 31.932, 146.770],
  ["M5", 31.932, 179.770],
  ["M5", 31.932, 186.770],
  ["M5", 34.140, 19.770],
  ["M5", 34.140, 26.770],
  ["M5", 34.140, 59.770],
  ["M5", 34.140, 66.770],
  ["M5", 34.140, 99.770],
  ["M5", 34.140, 106.770],
  ["M5", 34.140, 139.770],
  ["M5", 34.140, 146.770],
  ["M5", 34.140, 179.770],
  ["M5", 34.140, 186.770],
  ["M5", 36.348, 19.770],
  ["M5", 36.348, 26.770],
  ["M5", 36.348, 59.770],
  ["M5", 36.348, 66.770],
  ["M5", 36.348, 99.770],
  ["M5", 36.348, 106.770],
  ["M5", 36.348, 139.770],
  ["M5", 36.348, 146.770],
  ["M5", 36.348, 179.770],
  ["M5", 36.348, 186.770],
  ["M5", 38.556, 19.770],
  ["M5", 38.556, 26.770],
  ["M5", 38.556, 59.770],
  ["M5", 38.556, 66.770],
  ["M5", 38.556, 99.770],
  ["M5", 38.556, 106.770],
  ["M5", 38.556, 139.770],
  ["M5", 38.556, 146.770],
  ["M5", 38.556, 179.770],
  ["M5", 38.556, 186.770],
  ["M5", 40.764, 19.770],
  ["M5", 40.764, 26.770],
  ["M5", 40.764, 59.770],
  ["M5", 40.764, 66.770],
  ["M5", 40.764, 99.770],
  ["M5", 40.764, 106.770],
  ["M5", 40.764, 139.770],
  ["M5", 40.764, 146.770],
  ["M5", 40.764, 179.770],
  ["M5", 40.764, 186.770],
  ["M5", 42.972, 19.770],
  ["M5", 42.972, 26.770],
  ["M5", 42.972, 59.770],
  ["M5", 42.972, 66.770],
  ["M5", 42.972, 99.770],
  ["M5", 42.972, 106.770],
  ["M5", 42.972, 139.770],
  ["M5", 42.972, 146.770],
  ["M5", 42.972, 179.770],
  ["M5", 42.972, 186.770],
  ["M5", 45.180, 19.770],
  ["M5", 45.180, 26.770],
  ["M5", 45.180, 59.770],
  ["M5", 45.180, 66.770],
  ["M5", 45.180, 99.770],
  ["M5", 45.180, 106.770],
  ["M5", 45.180, 139.770],
  ["M5", 45.180, 146.770],
  ["M5", 45.180, 179.770],
  ["M5", 45.180, 186.770],
  ["M5", 47.388, 19.770],
  ["M5", 47.388, 26.770],
  ["M5", 47.388, 59.770],
  ["M5", 47.388, 66.770],
  ["M5", 47.388, 99.770],
  ["M5", 47.388, 106.770],
  ["M5", 47.388, 139.770],
  ["M5", 47.388, 146.770],
  ["M5", 47.388, 179.770],
  ["M5", 47.388, 186.770],
  ["M5", 49.596, 19.770],
  ["M5", 49.596, 26.770],
  ["M5", 49.596, 59.770],
  ["M5", 49.596, 66.770],
  ["M5", 49.596, 99.770],
  ["M5", 49.596, 106.770],
  ["M5", 49.596, 139.770],
  ["M5", 49.596, 146.770],
  ["M5", 49.596, 179.770],
  ["M5", 49.596, 186.770],
  ["M5", 51.804, 19.770],
  ["M5", 51.804, 26.770],
  ["M5", 51.804, 59.770],
  ["M5", 51.804, 66.770],
  ["M5", 51.804, 99.770],
  ["M5", 51.804, 106.770],
  ["M5", 51.804, 139.770],
  ["M5", 51.804, 146.770],
  ["M5", 51.804, 179.770],
  ["M5", 51.804, 186.770],
  ["M5", 54.012, 19.770],
  ["M5", 54.012, 26.770],
  ["M5", 54.012, 59.770],
  ["M5", 54.012, 66.770],
  ["M5", 54.012, 99.770],
  ["M5", 54.012, 106.770],
  ["M5", 54.012, 139.770],
  ["M5", 54.012, 146.770],
  ["M5", 54.012, 179.770],
  ["M5", 54.012, 186.770],
  ["M5", 56.220, 19.770],
  ["M5", 56.220, 26.770],
  ["M5", 56.220, 59.770],
  ["M5", 56.220, 66.770],
  ["M5", 56.220, 99.770],
  ["M5", 56.220, 106.770],
  ["M5", 56.220, 139.770],
  ["M5", 56.220, 146.770],
  ["M5", 56.220, 179.770],
  ["M5", 56.220, 186.770],
  ["M5", 58.428, 19.770],
  ["M5", 58.428, 26.770],
  ["M5", 58.428, 59.770],
  ["M5", 58.428, 66.770],
  ["M5", 58.428, 99.770],
  ["M5", 58.428, 106.770],
  ["M5", 58.428, 139.770],
  ["M5", 58.428, 146.770],
  ["M5", 58.428, 179.770],
  ["M5", 58.428, 186.770],
  ["M5", 60.636, 19.770],
  ["M5", 60.636, 26.770],
  ["M5", 60.636, 59.770],
  ["M5", 60.636, 66.770],
  ["M5", 60.636, 99.770],
  ["M5", 60.636, 106.770],
  ["M5", 60.636, 139.770],
  ["M5", 60.636, 146.770],
  ["M5", 60.636, 179.770],
  ["M5", 60.636, 186.770],
  ["M5", 62.844, 19.770],
  ["M5", 62.844, 26.770],
  ["M5", 62.844, 59.770],
  ["M5", 62.844, 66.770],
  ["M5", 62.844, 99.770],
  ["M5", 62.844, 106.770],
  ["M5", 62.844, 139.770],
  ["M5", 62.844, 146.770],
  ["M5", 62.844, 179.770],
  ["M5", 62.844, 186.770],
  ["M5", 65.052, 19.770],
  ["M5", 65.052, 26.770],
  ["M5", 65.052, 59.770],
  ["M5", 65.052, 66.770],
  ["M5", 65.052, 99.770],
  ["M5", 65.052, 106.770],
  ["M5", 65.052, 139.770],
  ["M5", 65.052, 146.770],
  ["M5", 65.052, 179.770],
  ["M5", 65.052, 186.770],
  ["M5", 67.260, 19.770],
  ["M5", 67.260, 26.770],
  ["M5", 67.260, 59.770],
  ["M5", 67.260, 66.770],
  ["M5", 67.260, 99.770],
  ["M5", 67.260, 106.770],
  ["M5", 67.260, 139.770],
  ["M5", 67.260, 146.770],
  ["M5", 67.260, 179.770],
  ["M5", 67.260, 186.770],
  ["M5", 69.468, 19.770],
  ["M5", 69.468, 26.770],
  ["M5", 69.468, 59.770],
  ["M5", 69.468, 66.770],
  ["M5", 69.468, 99.770],
  ["M5", 69.468, 106.770],
  ["M5", 69.468, 139.770],
  ["M5", 69.468, 146.770],
  ["M5", 69.468, 179.770],
  ["M5", 69.468, 186.770],
  ["M5", 71.676, 19.770],
  ["M5", 71.676, 26.770],
  ["M5", 71.676, 59.770],
  ["M5", 71.676, 66.770],
  ["M5", 71.676, 99.770],
  ["M5", 71.676, 106.770],
  ["M5", 71.676, 139.770],
  ["M5", 71.676, 146.770],
  ["M5", 71.676, 179.770],
  ["M5", 71.676, 186.770],
  ["M5", 73.884, 19.770],
  ["M5", 73.884, 26.770],
  ["M5", 73.884, 59.770],
  ["M5", 73.884, 66.770],
  ["M5", 73.884, 99.770],
  ["M5", 73.884, 106.770],
  ["M5", 73.884, 139.770],
  ["M5", 73.884, 146.770],
  ["M5", 73.884, 179.770],
  ["M5", 73.884, 186.770],
  ["M5", 76.092, 19.770],
  ["M5", 76.092, 26.770],
  ["M5", 76.092, 59.770],
  ["M5", 76.092, 66.770],
  ["M5", 76.092, 99.770],
  ["M5", 76.092, 106.770],
  ["M5", 76.092, 139.770],
  ["M5", 76.092, 146.770],
  ["M5", 76.092, 179.770],
  ["M5", 76.092, 186.770],
  ["M5", 78.300, 19.770],
  ["M5", 78.300, 26.770],
  ["M5", 78.300, 59.770],
  ["M5", 78.300, 66.770],
  ["M5", 78.300, 99.770],
  ["M5", 78.300, 106.770],
  ["M5", 78.300, 139.770],
  ["M5", 78.300, 146.770],
  ["M5", 78.300, 179.770],
  ["M5", 78.300, 186.770],
  ["M5", 80.508, 19.770],
  ["M5", 80.508, 26.770],
  ["M5", 80.508, 59.770],
  ["M5", 80.508, 66.770],
  ["M5", 80.508, 99.770],
  ["M5", 80.508, 106.770],
  ["M5", 80.508, 139.770],
  ["M5", 80.508, 146.770],
  ["M5", 80.508, 179.770],
  ["M5", 80.508, 186.770],
  ["M5", 82.716, 19.770],
  ["M5", 82.716, 26.770],
  ["M5", 82.716, 59.770],
  ["M5", 82.716, 66.770],
  ["M5", 82.716, 99.770],
  ["M5", 82.716, 106.770],
  ["M5", 82.716, 139.770],
  ["M5", 82.716, 146.770],
  ["M5", 82.716, 179.770],
  ["M5", 82.716, 186.770],
  ["M5", 84.924, 19.770],
  ["M5", 84.924, 26.770],
  ["M5", 84.924, 59.770],
  ["M5", 84.924, 66.770],
  ["M5", 84.924, 99.770],
  ["M5", 84.924, 106.770],
  ["M5", 84.924, 139.770],
  ["M5", 84.924, 146.770],
  ["M5", 84.924, 179.770],
  ["M5", 84.924, 186.770],
  ["M5", 87.132, 19.770],
  ["M5", 87.132, 26.770],
  ["M5", 87.132, 59.770],
  ["M5", 87.132, 66.770],
  ["M5", 87.132, 99.770],
  ["M5", 87.132, 106.770],
  ["M5", 87.132, 139.770],
  ["M5", 87.132, 146.770],
  ["M5", 87.132, 179.770],
  ["M5", 87.132, 186.770],
  ["M5", 89.340, 19.770],
  ["M5", 89.340, 26.770],
  ["M5", 89.340, 59.770],
  ["M5", 89.340, 66.770],
  ["M5", 89.340, 99.770],
  ["M5", 89.340, 106.770],
  ["M5", 89.340, 139.770],
  ["M5", 89.340, 146.770],
  ["M5", 89.340, 179.770],
  ["M5", 89.340, 186.770],
  ["M5", 91.548, 19.770],
  ["M5", 91.548, 26.770],
  ["M5", 91.548, 59.770],
  ["M5", 91.548, 66.770],
  ["M5", 91.548, 99.770],
  ["M5", 91.548, 106.770],
  ["M5", 91.548, 139.770],
  ["M5", 91.548, 146.770],
  ["M5", 91.548, 179.770],
  ["M5", 91.548, 186.770],
  ["M5", 93.756, 19.770],
  ["M5", 93.756, 26.770],
  ["M5", 93.756, 59.770],
  ["M5", 93.756, 66.770],
  ["M5", 93.756, 99.770],
  ["M5", 93.756, 106.770],
  ["M5", 93.756, 139.770],
  ["M5", 93.756, 146.770],
  ["M5", 93.756, 179.770],
  ["M5", 93.756, 186.770],
  ["M5", 95.964, 19.770],
  ["M5", 95.964, 26.770],
  ["M5", 95.964, 59.770],
  ["M5", 95.964, 66.770],
  ["M5", 95.964, 99.770],
  ["M5", 95.964, 106.770],
  ["M5", 95.964, 139.770],
  ["M5", 95.964, 146.770],
  ["M5", 95.964, 179.770],
  ["M5", 95.964, 186.770],
  ["M5", 98.172, 19.770],
  ["M5", 98.172, 26.770],
  ["M5", 98.172, 59.770],
  ["M5", 98.172, 66.770],
  ["M5", 98.172, 99.770],
  ["M5", 98.172, 106.770],
  ["M5", 98.172, 139.770],
  ["M5", 98.172, 146.770],
  ["M5", 98.172, 179.770],
  ["M5", 98.172, 186.770],
  ["M5", 100.380, 19.770],
  ["M5", 100.380, 26.770],
  ["M5", 100.380, 59.770],
  ["M5", 100.380, 66.770],
  ["M5", 100.380, 99.770],
  ["M5", 100.380, 106.770],
  ["M5", 100.380, 139.770],
  ["M5", 100.380, 146.770],
  ["M5", 100.380, 179.770],
  ["M5", 100.380, 186.770],
  ["M5", 102.588, 19.770],
  ["M5", 102.588, 26.770],
  ["M5", 102.588, 59.770],
  ["M5", 102.588, 66.770],
  ["M5", 102.588, 99.770],
  ["M5", 102.588, 106.770],
  ["M5", 102.588, 139.770],
  ["M5", 102.588, 146.770],
  ["M5", 102.588, 179.770],
  ["M5", 102.588, 186.770],
  ["M5", 104.796, 19.770],
  ["M5", 104.796, 26.770],
  ["M5", 104.796, 59.770],
  ["M5", 104.796, 66.770],
  ["M5", 104.796, 99.770],
  ["M5", 104.796, 106.770],
  ["M5", 104.796, 139.770],
  ["M5", 104.796, 146.770],
  ["M5", 104.796, 179.770],
  ["M5", 104.796, 186.770],
  ["M5", 107.004, 19.770],
  ["M5", 107.004, 26.770],
  ["M5", 107.004, 59.770],
  ["M5", 107.004, 66.770],
  ["M5", 107.004, 99.770],
  ["M5", 107.004, 106.770],
  ["M5", 107.004, 139.770],
  ["M5", 107.004, 146.770],
  ["M5", 107.004, 179.770],
  ["M5", 107.004, 186.770],
  ["M5", 109.212, 19.770],
  ["M5", 109.212, 26.770],
  ["M5", 109.212, 59.770],
  ["M5", 109.212, 66.770],
  ["M5", 109.212, 99.770],
  ["M5", 109.212, 106.770],
  ["M5", 109.212, 139.770],
  ["M5", 109.212, 146.770],
  ["M5", 109.212, 179.770],
  ["M5", 109.212, 186.770],
  ["M5", 111.420, 19.770],
  ["M5", 111.420, 26.770],
  ["M5", 111.420, 59.770],
  ["M5", 111.420, 66.770],
  ["M5", 111.420, 99.770],
  ["M5", 111.420, 106.770],
  ["M5", 111.420, 139.770],
  ["M5", 111.420, 146.770],
  ["M5", 111.420, 179.770],
  ["M5", 111.420, 186.770],
  ["M5", 113.628, 19.770],
  ["M5", 113.628, 26.770],
  ["M5", 113.628, 59.770],
  ["M5", 113.628, 66.770],
  ["M5", 113.628, 99.770],
  ["M5", 113.628, 106.770],
  ["M5", 113.628, 139.770],
  ["M5", 113.628, 146.770],
  ["M5", 113.628, 179.770],
  ["M5", 113.628, 186.770],
  ["M5", 115.836, 19.770],
  ["M5", 115.836, 26.770],
  ["M5", 115.836, 59.770],
  ["M5", 115.836, 66.770],
  ["M5", 115.836, 99.770],
  ["M5", 115.836, 106.770],
  ["M5", 115.836, 139.770],
  ["M5", 115.836, 146.770],
  ["M5", 115.836, 179.770],
  ["M5", 115.836, 186.770],
]
