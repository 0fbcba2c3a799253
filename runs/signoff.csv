name,figure,value
smf_slice,bench_cycles,4702
smf_slice,bench_fill_rows_per_cycle,1
smf_slice,bench_operand_rows_per_cycle,2
smf_slice,bench_steady_end_ns,1862
smf_slice,bench_steady_start_ns,413.5
smf_slice,cell_area_um2,4709.12
smf_slice,core_area_um2,22749.5
smf_slice,die_area_um2,24121.2
smf_slice,excepted_endpoints,0
smf_slice,exceptions,4
smf_slice,hold_slack_ns,0.00144
smf_slice,period_ns,0.943
smf_slice,power_mw,75.6011
smf_slice,setup_slack_ns,0.044513
smf_slice,synth_cells,14014
smf_slice,timed_endpoints,35958
smf_slice,wire_length_um,289468
