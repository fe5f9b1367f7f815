name,figure,value
mpcp_dba,bench_gate_interval_cycles,4
mpcp_dba,bench_idle_end_ns,353132
mpcp_dba,bench_idle_start_ns,5300
mpcp_dba,bench_report_interval_cycles,4
mpcp_dba,bench_report_to_gate_cycles,8
mpcp_dba,bench_sustained_end_ns,248275
mpcp_dba,bench_sustained_start_ns,143940
mpcp_dba,cell_area_um2,611226
mpcp_dba,core_area_um2,2.47419e+06
mpcp_dba,die_area_um2,2.54313e+06
mpcp_dba,excepted_endpoints,2374
mpcp_dba,exceptions,16
mpcp_dba,hold_slack_ns,0.11329
mpcp_dba,max_delays_ns,28.695
mpcp_dba,period_ns,8.695
mpcp_dba,power_mw,25.2833
mpcp_dba,setup_slack_ns,0.426519
mpcp_dba,synth_cells,32490
mpcp_dba,timed_endpoints,21933
mpcp_dba,wire_length_um,2.87507e+06
mpcp_dba_1024,bench_gate_interval_cycles,4
mpcp_dba_1024,bench_idle_end_ns,357697
mpcp_dba_1024,bench_idle_start_ns,9860
mpcp_dba_1024,bench_report_interval_cycles,4
mpcp_dba_1024,bench_report_to_gate_cycles,8
mpcp_dba_1024,bench_sustained_end_ns,253041
mpcp_dba_1024,bench_sustained_start_ns,148700
mpcp_dba_1024,cell_area_um2,665322
mpcp_dba_1024,core_area_um2,2.72458e+06
mpcp_dba_1024,die_area_um2,2.79694e+06
mpcp_dba_1024,excepted_endpoints,2418
mpcp_dba_1024,exceptions,18
mpcp_dba_1024,hold_slack_ns,0.099215
mpcp_dba_1024,max_delays_ns,28.695
mpcp_dba_1024,period_ns,8.695
mpcp_dba_1024,power_mw,27.4241
mpcp_dba_1024,setup_slack_ns,0.322184
mpcp_dba_1024,synth_cells,33177
mpcp_dba_1024,timed_endpoints,22429
mpcp_dba_1024,wire_length_um,2.96693e+06
mpcp_dba_1024_b,bench_gate_interval_cycles,4
mpcp_dba_1024_b,bench_idle_end_ns,357697
mpcp_dba_1024_b,bench_idle_start_ns,9860
mpcp_dba_1024_b,bench_registration_answer_cycles,1122
mpcp_dba_1024_b,bench_registration_ready_gap_cycles,224
mpcp_dba_1024_b,bench_report_interval_cycles,4
mpcp_dba_1024_b,bench_report_to_gate_cycles,8
mpcp_dba_1024_b,bench_sustained_end_ns,253041
mpcp_dba_1024_b,bench_sustained_start_ns,148700
mpcp_dba_1024_b,cell_area_um2,672134
mpcp_dba_1024_b,core_area_um2,2.72458e+06
mpcp_dba_1024_b,die_area_um2,2.79694e+06
mpcp_dba_1024_b,excepted_endpoints,2418
mpcp_dba_1024_b,exceptions,18
mpcp_dba_1024_b,hold_slack_ns,0.087411
mpcp_dba_1024_b,max_delays_ns,28.695
mpcp_dba_1024_b,period_ns,8.695
mpcp_dba_1024_b,power_mw,27.5025
mpcp_dba_1024_b,setup_slack_ns,0.323737
mpcp_dba_1024_b,synth_cells,34071
mpcp_dba_1024_b,timed_endpoints,22513
mpcp_dba_1024_b,wire_length_um,3.12862e+06
mpcp_dba_compact,bench_gate_interval_cycles,4
mpcp_dba_compact,bench_idle_end_ns,353132
mpcp_dba_compact,bench_idle_start_ns,5300
mpcp_dba_compact,bench_report_interval_cycles,4
mpcp_dba_compact,bench_report_to_gate_cycles,8
mpcp_dba_compact,bench_sustained_end_ns,248275
mpcp_dba_compact,bench_sustained_start_ns,143940
mpcp_dba_compact,cell_area_um2,652531
mpcp_dba_compact,core_area_um2,1.3518e+06
mpcp_dba_compact,die_area_um2,2.11209e+06
mpcp_dba_compact,excepted_endpoints,2374
mpcp_dba_compact,exceptions,18
mpcp_dba_compact,hold_slack_ns,0.107284
mpcp_dba_compact,max_delays_ns,28.695
mpcp_dba_compact,period_ns,8.695
mpcp_dba_compact,power_mw,24.5717
mpcp_dba_compact,setup_slack_ns,0.276126
mpcp_dba_compact,synth_cells,32646
mpcp_dba_compact,timed_endpoints,22045
mpcp_dba_compact,wire_length_um,3.00456e+06
mpcp_dba_compact_125,bench_gate_interval_cycles,4
mpcp_dba_compact_125,bench_idle_end_ns,324820
mpcp_dba_compact_125,bench_idle_start_ns,4820
mpcp_dba_compact_125,bench_report_interval_cycles,4
mpcp_dba_compact_125,bench_report_to_gate_cycles,8
mpcp_dba_compact_125,bench_sustained_end_ns,230508
mpcp_dba_compact_125,bench_sustained_start_ns,134520
mpcp_dba_compact_125,cell_area_um2,671627
mpcp_dba_compact_125,core_area_um2,1.3518e+06
mpcp_dba_compact_125,die_area_um2,2.11209e+06
mpcp_dba_compact_125,excepted_endpoints,2374
mpcp_dba_compact_125,exceptions,18
mpcp_dba_compact_125,hold_slack_ns,0.114502
mpcp_dba_compact_125,max_delays_ns,28
mpcp_dba_compact_125,period_ns,8
mpcp_dba_compact_125,power_mw,27.8617
mpcp_dba_compact_125,setup_slack_ns,0.245051
mpcp_dba_compact_125,synth_cells,33210
mpcp_dba_compact_125,timed_endpoints,22045
mpcp_dba_compact_125,wire_length_um,3.04944e+06
mpcp_dba_compact_b,bench_gate_interval_cycles,4
mpcp_dba_compact_b,bench_idle_end_ns,353132
mpcp_dba_compact_b,bench_idle_start_ns,5300
mpcp_dba_compact_b,bench_report_interval_cycles,4
mpcp_dba_compact_b,bench_report_to_gate_cycles,8
mpcp_dba_compact_b,bench_sustained_end_ns,248275
mpcp_dba_compact_b,bench_sustained_start_ns,143940
mpcp_dba_compact_b,cell_area_um2,652531
mpcp_dba_compact_b,core_area_um2,1.3518e+06
mpcp_dba_compact_b,die_area_um2,2.11209e+06
mpcp_dba_compact_b,excepted_endpoints,2382
mpcp_dba_compact_b,exceptions,18
mpcp_dba_compact_b,hold_slack_ns,0.10755
mpcp_dba_compact_b,max_delays_ns,28.695
mpcp_dba_compact_b,period_ns,8.695
mpcp_dba_compact_b,power_mw,24.5804
mpcp_dba_compact_b,setup_slack_ns,0.280655
mpcp_dba_compact_b,synth_cells,32574
mpcp_dba_compact_b,timed_endpoints,22057
mpcp_dba_compact_b,wire_length_um,3.0092e+06
mpcp_dba_eco,bench_gate_interval_cycles,4
mpcp_dba_eco,bench_idle_end_ns,353132
mpcp_dba_eco,bench_idle_start_ns,5300
mpcp_dba_eco,bench_report_interval_cycles,4
mpcp_dba_eco,bench_report_to_gate_cycles,8
mpcp_dba_eco,bench_sustained_end_ns,248275
mpcp_dba_eco,bench_sustained_start_ns,143940
mpcp_dba_eco,cell_area_um2,645139
mpcp_dba_eco,core_area_um2,2.47419e+06
mpcp_dba_eco,die_area_um2,2.54313e+06
mpcp_dba_eco,excepted_endpoints,2374
mpcp_dba_eco,exceptions,16
mpcp_dba_eco,hold_slack_ns,0.110968
mpcp_dba_eco,max_delays_ns,28.695
mpcp_dba_eco,period_ns,8.695
mpcp_dba_eco,power_mw,25.8054
mpcp_dba_eco,setup_slack_ns,0.295985
mpcp_dba_eco,synth_cells,32490
mpcp_dba_eco,timed_endpoints,21933
mpcp_dba_eco,wire_length_um,2.8946e+06
