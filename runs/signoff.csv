name,figure,value
smf_slice,bench_cycles,5508
smf_slice,bench_fill_rows_per_cycle,1
smf_slice,bench_issue_to_staging_cycles,7
smf_slice,bench_operand_rows_per_cycle,2
smf_slice,bench_operand_rows_per_cycle_4_row_tiles,1.33
smf_slice,bench_operand_rows_per_cycle_7_row_tiles,1.87
smf_slice,bench_operand_rows_per_cycle_8_row_tiles,2
smf_slice,bench_steady_end_ns,1862.9
smf_slice,bench_steady_start_ns,414.4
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
smf_top,bench_cycles,5508
smf_top,bench_fill_rows_per_cycle,1
smf_top,bench_issue_to_staging_cycles,7
smf_top,bench_operand_rows_per_cycle,2
smf_top,bench_operand_rows_per_cycle_4_row_tiles,1.33
smf_top,bench_operand_rows_per_cycle_7_row_tiles,1.87
smf_top,bench_operand_rows_per_cycle_8_row_tiles,2
smf_top,bench_steady_end_ns,1862.9
smf_top,bench_steady_start_ns,414.4
smf_top,cell_area_um2,8940.86
smf_top,core_area_um2,221756
smf_top,die_area_um2,224408
smf_top,excepted_endpoints,224
smf_top,exceptions,10
smf_top,hold_slack_ns,-0.036002
smf_top,max_delays_ns,0.943
smf_top,period_ns,0.943
smf_top,power_mw,683.282
smf_top,setup_slack_ns,-0.166626
smf_top,synth_cells,22617
smf_top,timed_endpoints,34798
smf_top,wire_length_um,3.0345e+06
