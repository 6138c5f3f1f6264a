name,figure,value
pembroke_dsc,bench_latency_cycles,5
pembroke_dsc,bench_pairs_per_cycle,2
pembroke_dsc,bench_turnaround_cycles,1740
pembroke_dsc,cell_area_um2,463323
pembroke_dsc,core_area_um2,5.7549e+06
pembroke_dsc,die_area_um2,5.8075e+06
pembroke_dsc,excepted_endpoints,0
pembroke_dsc,exceptions,2
pembroke_dsc,hold_slack_ns,0.088256
pembroke_dsc,period_ns,12.82
pembroke_dsc,power_mw,110.23
pembroke_dsc,setup_slack_ns,2.05438
pembroke_dsc,synth_cells,24325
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
pembroke_dsc-100,power_mw,142.312
pembroke_dsc-100,setup_slack_ns,0.75416
pembroke_dsc-100,synth_cells,26487
pembroke_dsc-100,timed_endpoints,30566
pembroke_dsc-100,wire_length_um,1.99739e+06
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
pembroke_dsc-compact,power_mw,76.138
pembroke_dsc-compact,setup_slack_ns,1.86697
pembroke_dsc-compact,synth_cells,24793
pembroke_dsc-compact,timed_endpoints,30976
pembroke_dsc-compact,wire_length_um,2.59058e+06
pembroke_dsc-eco_a,bench_latency_cycles,5
pembroke_dsc-eco_a,bench_pairs_per_cycle,2
pembroke_dsc-eco_a,bench_turnaround_cycles,1740
pembroke_dsc-eco_a,cell_area_um2,463323
pembroke_dsc-eco_a,core_area_um2,5.7549e+06
pembroke_dsc-eco_a,die_area_um2,5.8075e+06
pembroke_dsc-eco_a,excepted_endpoints,0
pembroke_dsc-eco_a,exceptions,2
pembroke_dsc-eco_a,hold_slack_ns,0.086893
pembroke_dsc-eco_a,period_ns,12.82
pembroke_dsc-eco_a,power_mw,110.235
pembroke_dsc-eco_a,setup_slack_ns,2.05438
pembroke_dsc-eco_a,synth_cells,24868
pembroke_dsc-eco_a,timed_endpoints,30570
pembroke_dsc-eco_a,wire_length_um,1.94574e+06
pembroke_dsc-eco_b,bench_latency_cycles,5
pembroke_dsc-eco_b,bench_pairs_per_cycle,2
pembroke_dsc-eco_b,bench_turnaround_cycles,1740
pembroke_dsc-eco_b,cell_area_um2,463323
pembroke_dsc-eco_b,core_area_um2,5.7549e+06
pembroke_dsc-eco_b,die_area_um2,5.8075e+06
pembroke_dsc-eco_b,excepted_endpoints,0
pembroke_dsc-eco_b,exceptions,2
pembroke_dsc-eco_b,hold_slack_ns,0.086488
pembroke_dsc-eco_b,period_ns,12.82
pembroke_dsc-eco_b,power_mw,110.236
pembroke_dsc-eco_b,setup_slack_ns,2.05448
pembroke_dsc-eco_b,synth_cells,24628
pembroke_dsc-eco_b,timed_endpoints,30572
pembroke_dsc-eco_b,wire_length_um,1.94983e+06
pembroke_dsc-respin,bench_latency_cycles,5
pembroke_dsc-respin,bench_pairs_per_cycle,2
pembroke_dsc-respin,bench_turnaround_cycles,1740
pembroke_dsc-respin,cell_area_um2,463323
pembroke_dsc-respin,core_area_um2,5.7549e+06
pembroke_dsc-respin,die_area_um2,5.8075e+06
pembroke_dsc-respin,excepted_endpoints,0
pembroke_dsc-respin,exceptions,2
pembroke_dsc-respin,hold_slack_ns,0.084737
pembroke_dsc-respin,period_ns,12.82
pembroke_dsc-respin,power_mw,110.242
pembroke_dsc-respin,setup_slack_ns,2.05434
pembroke_dsc-respin,synth_cells,24237
pembroke_dsc-respin,timed_endpoints,30572
pembroke_dsc-respin,wire_length_um,1.95281e+06
