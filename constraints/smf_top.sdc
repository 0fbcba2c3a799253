# smf_top constraints

source /opt/signoff/sdc.tcl

# Select the mode
# The layout flow uses mode both, which times functional and shift paths
# together at the functional period, so that shift paths get hold repair.
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
set mode func
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
if {$mode ni {func shift both}} {
    error "smf_top.sdc: unknown mode $mode"
}

# Core clock
set core_period 943
if {$mode eq "shift"} {
    set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Test pins
if {$mode eq "func"} {
    # Scan shift is off and the clock gates follow their enables in functional mode.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Every flop shifts and every clock gate is held open in shift mode.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs inside the slice have a typical view alone, so they take a
# 10% derate wherever their libraries are loaded.
foreach name {fakeram_256x128 fakeregfile_128x64} {
    set typical_only [get_lib_cells -quiet */$name]
    if {[llength $typical_only]} {
        set_timing_derate -early 0.90 -cell_delay $typical_only
        set_timing_derate -late 1.10 -cell_delay $typical_only
    }
}

set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Fill port, north edge
# In the layout flow fill_data's hold is repaired 20 ps beyond its budget,
# because the slices' timing views time these paths up to 19 ps better at
# FF than flat timing across both levels does.
set fill_controls [get_ports {fill_valid fill_row[*] fill_mask[*] fill_barrier[*]}]
set fill_data [get_ports {fill_data[*]}]
set_input_delay {*}$core_outside -max 380 [concat $fill_controls $fill_data]
set_input_delay {*}$core_outside -min 0 $fill_controls
set_input_delay {*}$core_outside -min [expr {$mode eq "both" ? -20 : 0}] $fill_data
set_output_delay {*}$core_outside -max 380 [get_ports fill_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fill_ready]

# Operand ports, south edge
set operand_inputs [get_ports {opa_credit opb_credit}]
set operand_outputs [get_ports {opa_valid opa_last opa_data[*] opb_valid opb_last opb_data[*] opa_ready opb_ready}]
set_input_delay {*}$core_outside -max 425 $operand_inputs
set_input_delay {*}$core_outside -min 0 $operand_inputs
set_output_delay {*}$core_outside -max 425 $operand_outputs
set_output_delay {*}$core_outside -min 0 $operand_outputs

# Descriptor port, west edge
set descriptor_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -max 500 $descriptor_inputs
set_input_delay {*}$core_outside -min 0 $descriptor_inputs
set_output_delay {*}$core_outside -max 500 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# Barrier status, west edge
set_output_delay {*}$core_outside -max 470 [get_ports {bar_phase[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {bar_phase[*]}]

# APB, west edge
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, west edge, with a fifth of their clock's period
set scan_budget [expr {0.2 * $core_period}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 9} {incr chain} {
    lappend core_scan_inputs scan_in\[$chain\]
    lappend core_scan_outputs scan_out\[$chain\]
}
if {$mode eq "both"} {
    lappend core_scan_inputs scan_en test_mode
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[9]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$apb_outside -max 2000 [get_ports {scan_out[9]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[9]}]

# Mode both times the test ports at the functional period, which no mode of
# the chip does: the chains shift at 10 ns, and the functional mode holds
# scan_en and test_mode constant. Their setup is left to the shift mode, and
# their hold checks stay for repair.
if {$mode eq "both"} {
    set_false_path -setup -from [get_ports {scan_en test_mode scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# In the functional mode scan_out shows the last flop of each chain, which
# nothing outside reads while scan_en is 0 (the interface's test ports are
# for shift mode only). Its setup is timed in the shift mode alone; chain 7
# ends 1,000 um from its pin, which one functional cycle can't reach.
if {$mode eq "func"} {
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Likewise scan_in reaches only the scan input of each chain's first flop,
# which scan_en at 0 deselects: the equivalence proofs of both levels' routed
# netlists against their RTL, with scan_en held at 0, find no register that
# depends on it. Chains 6 and 7 enter the slices 800 um from their pins.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
}

# Clock crossings
# core_clk and apb_clk are asynchronous. Every signal between them is either
# a four-phase handshake into a two-flop synchronizer or a field held stable
# across it. Bound each crossing to one core period, so that a synchronizer
# sees its input settle within a cycle, and drop the hold check, which has no
# meaning between unrelated clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Resets
# core_rst_n and apb_rst_n are asserted asynchronously and only reach their
# two-flop synchronizers. Bound them like the crossings and drop the hold
# check, since their release is resynchronized.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
