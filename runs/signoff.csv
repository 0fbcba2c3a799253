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
smf_slice,cell_area_um2,4638.1
smf_slice,core_area_um2,22749.5
smf_slice,die_area_um2,24121.2
smf_slice,excepted_endpoints,0
smf_slice,exceptions,4
smf_slice,hold_slack_ns,0.003438
smf_slice,period_ns,0.943
smf_slice,power_mw,75.2891
smf_slice,setup_slack_ns,0.040525
smf_slice,synth_cells,14066
smf_slice,timed_endpoints,36078
smf_slice,wire_length_um,286316
smf_slice-eco,bench_cycles,5508
smf_slice-eco,bench_fill_rows_per_cycle,1
smf_slice-eco,bench_issue_to_staging_cycles,7
smf_slice-eco,bench_operand_rows_per_cycle,2
smf_slice-eco,bench_operand_rows_per_cycle_4_row_tiles,1.33
smf_slice-eco,bench_operand_rows_per_cycle_7_row_tiles,1.87
smf_slice-eco,bench_operand_rows_per_cycle_8_row_tiles,2
smf_slice-eco,bench_steady_end_ns,1862.9
smf_slice-eco,bench_steady_start_ns,414.4
smf_slice-eco,cell_area_um2,4641.24
smf_slice-eco,core_area_um2,22749.5
smf_slice-eco,die_area_um2,24121.2
smf_slice-eco,eco_changed_cells,37
smf_slice-eco,excepted_endpoints,0
smf_slice-eco,exceptions,4
smf_slice-eco,hold_slack_ns,0.003438
smf_slice-eco,period_ns,0.943
smf_slice-eco,power_mw,75.3044
smf_slice-eco,setup_slack_ns,0.03894
smf_slice-eco,synth_cells,14086
smf_slice-eco,timed_endpoints,36090
smf_slice-eco,wire_length_um,287206
smf_top,bench_cycles,5508
smf_top,bench_fill_rows_per_cycle,1
smf_top,bench_issue_to_staging_cycles,7
smf_top,bench_operand_rows_per_cycle,2
smf_top,bench_operand_rows_per_cycle_4_row_tiles,1.33
smf_top,bench_operand_rows_per_cycle_7_row_tiles,1.87
smf_top,bench_operand_rows_per_cycle_8_row_tiles,2
smf_top,bench_steady_end_ns,1862.9
smf_top,bench_steady_start_ns,414.4
smf_top,cell_area_um2,9867
smf_top,core_area_um2,221756
smf_top,die_area_um2,224408
smf_top,die_aspect,5.00816
smf_top,excepted_endpoints,264
smf_top,exceptions,12
smf_top,hold_slack_ns,0.003724
smf_top,max_delays_ns,0.943
smf_top,period_ns,0.943
smf_top,power_mw,679.001
smf_top,setup_slack_ns,0.019309
smf_top,synth_cells,22850
smf_top,timed_endpoints,34856
smf_top,wire_length_um,2.61181e+06
smf_top-eco,bench_cycles,5508
smf_top-eco,bench_fill_rows_per_cycle,1
smf_top-eco,bench_issue_to_staging_cycles,7
smf_top-eco,bench_operand_rows_per_cycle,2
smf_top-eco,bench_operand_rows_per_cycle_4_row_tiles,1.33
smf_top-eco,bench_operand_rows_per_cycle_7_row_tiles,1.87
smf_top-eco,bench_operand_rows_per_cycle_8_row_tiles,2
smf_top-eco,bench_steady_end_ns,1862.9
smf_top-eco,bench_steady_start_ns,414.4
smf_top-eco,cell_area_um2,9874.12
smf_top-eco,core_area_um2,221756
smf_top-eco,die_area_um2,224408
smf_top-eco,die_aspect,5.00816
smf_top-eco,eco_changed_cells,97
smf_top-eco,excepted_endpoints,268
smf_top-eco,exceptions,12
smf_top-eco,hold_slack_ns,0.003719
smf_top-eco,max_delays_ns,0.943
smf_top-eco,period_ns,0.943
smf_top-eco,power_mw,679.129
smf_top-eco,setup_slack_ns,0.019342
smf_top-eco,synth_cells,22750
smf_top-eco,timed_endpoints,34864
smf_top-eco,wire_length_um,2.6137e+06
