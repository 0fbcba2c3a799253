# Conversano-SMF slice constraints

# Select the mode
# SDC_MODE is func or shift. The layout flow leaves it unset, which keeps
# scan_en and test_mode free under the functional clock, so that the shift
# paths get hold repair as well. Times are in ps and loads in fF.
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} elseif {[info exists SDC_MODE]} {
  set mode $SDC_MODE
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "smf_slice.sdc: unknown SDC_MODE '$mode'"
}

source /opt/signoff/sdc.tcl

# Core clock
set period [expr {$mode eq "shift" ? 10000.0 : 943.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
if {$mode eq "func"} {
  # Scan shift is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  # Clock gates follow their enables in functional mode.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Every scan flop takes its scan input while shifting.
  set_case_analysis 1 [get_ports scan_en]
  # Clock gates are held open while shifting.
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file macros have a typical view only.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port budgets
# Each budget is the share of the cycle spent outside the slice, counted from
# the mean clock arrival at the slice's registers.
set outside [at_mean_arrival clk]

# Commands from the control strip
# Steps, fill commands and staging pops leave registers in the control strip
# and cross up to seven slices and their channels.
set commands [get_ports {fill_cmd_* pop_a_* pop_b_*}]
foreach operand {a b} {
  foreach field {valid row* mask* transpose block* cycle* stage_row*} {
    lappend commands {*}[get_ports step_${operand}_$field]
  }
}
set_input_delay {*}$outside -max 550 $commands
set_input_delay {*}$outside -min 0 $commands

# Slice number
# slice_id is tied to the instance's number at the top and never switches.
# It keeps an ordinary input delay, without an exception, of 100 ps, which
# covers the top's tie cell and a buffer.
set_input_delay {*}$outside -max 100 [get_ports slice_id*]
set_input_delay {*}$outside -min 0 [get_ports slice_id*]

# Fill row from the north edge
# fill_data comes straight from the top's port and its buffer.
set_input_delay {*}$outside -max 420 [get_ports fill_data*]
set_input_delay {*}$outside -min 0 [get_ports fill_data*]

# Crossbar destination registers and the slice's reset register
# Both sit in the channel just west of the slice.
set neighbours [get_ports {xbar_a_data* xbar_b_data* rst_n}]
set_input_delay {*}$outside -max 300 $neighbours
set_input_delay {*}$outside -min 0 $neighbours

# Read registers to the crossbar
# The crossbar muxes span the strip, so the read register drives the pin
# with little logic in between.
set_output_delay {*}$outside -max 640 [get_ports {rd_a_* rd_b_*}]
set_output_delay {*}$outside -min 0 [get_ports {rd_a_* rd_b_*}]

# Reports to the control strip
set reports [get_ports {step_a_pop step_b_pop fill_pop stage_a_write stage_b_write}]
set_output_delay {*}$outside -max 600 $reports
set_output_delay {*}$outside -min 0 $reports

# Operand rows to the south edge
# The specification's operand budget at the top is 425 ps, plus the
# top's port buffer.
set_output_delay {*}$outside -max 465 [get_ports {opa_data* opb_data*}]
set_output_delay {*}$outside -min 0 [get_ports {opa_data* opb_data*}]

# Scan
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
