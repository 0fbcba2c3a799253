# Conversano-SMF slice sign-off
include = "signoff/smf_slice.limits.toml"
design = "designs/smf_slice.json"

[files]
synth = "build/smf_slice/synth/smf_slice.v"
def = "build/smf_slice/6_final.def"
gds = "build/smf_slice/6_final.gds"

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
