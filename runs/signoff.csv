name,figure,value
pembroke_dsc,bench_latency_cycles,5
pembroke_dsc,bench_pairs_per_cycle,2
pembroke_dsc,bench_turnaround_cycles,1740
pembroke_dsc,cell_area_um2,463323
pembroke_dsc,core_area_um2,5.7549e+06
pembroke_dsc,die_area_um2,5.8075e+06
pembroke_dsc,excepted_endpoints,0
pembroke_dsc,exceptions,2
pembroke_dsc,hold_slack_ns,0.088212
pembroke_dsc,period_ns,12.82
pembroke_dsc,power_mw,110.23
pembroke_dsc,setup_slack_ns,2.05438
pembroke_dsc,synth_cells,24242
pembroke_dsc,timed_endpoints,30570
pembroke_dsc,wire_length_um,1.94343e+06
pembroke_dsc-100,bench_latency_cycles,5
pembroke_dsc-100,bench_pairs_per_cycle,2
pembroke_dsc-100,bench_turnaround_cycles,1740
pembroke_dsc-100,cell_area_um2,472742
pembroke_dsc-100,core_area_um2,5.7549e+06
pembroke_dsc-100,die_area_um2,5.8075e+06
pembroke_dsc-100,excepted_endpoints,0
pembroke_dsc-100,exceptions,2
pembroke_dsc-100,hold_slack_ns,0.112694
pembroke_dsc-100,period_ns,10
pembroke_dsc-100,power_mw,142.313
pembroke_dsc-100,setup_slack_ns,0.756683
pembroke_dsc-100,synth_cells,26569
pembroke_dsc-100,timed_endpoints,30566
pembroke_dsc-100,wire_length_um,1.99758e+06
pembroke_dsc-compact,bench_latency_cycles,5
pembroke_dsc-compact,bench_pairs_per_cycle,2
pembroke_dsc-compact,bench_turnaround_cycles,1740
pembroke_dsc-compact,cell_area_um2,479645
pembroke_dsc-compact,core_area_um2,4.29773e+06
pembroke_dsc-compact,die_area_um2,4.34638e+06
pembroke_dsc-compact,excepted_endpoints,0
pembroke_dsc-compact,exceptions,2
pembroke_dsc-compact,hold_slack_ns,0.110966
pembroke_dsc-compact,period_ns,12.82
pembroke_dsc-compact,power_mw,76.1402
pembroke_dsc-compact,setup_slack_ns,1.86697
pembroke_dsc-compact,synth_cells,24186
pembroke_dsc-compact,timed_endpoints,30976
pembroke_dsc-compact,wire_length_um,2.59293e+06
pembroke_dsc-respin,bench_latency_cycles,5
pembroke_dsc-respin,bench_pairs_per_cycle,2
pembroke_dsc-respin,bench_turnaround_cycles,1740
pembroke_dsc-respin,cell_area_um2,463323
pembroke_dsc-respin,core_area_um2,5.7549e+06
pembroke_dsc-respin,die_area_um2,5.8075e+06
pembroke_dsc-respin,excepted_endpoints,0
pembroke_dsc-respin,exceptions,2
pembroke_dsc-respin,hold_slack_ns,0.084391
pembroke_dsc-respin,period_ns,12.82
pembroke_dsc-respin,power_mw,110.241
pembroke_dsc-respin,setup_slack_ns,2.05434
pembroke_dsc-respin,synth_cells,24231
pembroke_dsc-respin,timed_endpoints,30572
pembroke_dsc-respin,wire_length_um,1.95281e+06
