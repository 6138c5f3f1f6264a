name,figure,value
pembroke_dsc,bench_latency_cycles,5
pembroke_dsc,bench_pairs_per_cycle,2
pembroke_dsc,bench_turnaround_cycles,1740
pembroke_dsc,cell_area_um2,433673
pembroke_dsc,core_area_um2,5.7549e+06
pembroke_dsc,die_area_um2,5.8075e+06
pembroke_dsc,excepted_endpoints,0
pembroke_dsc,exceptions,2
pembroke_dsc,hold_slack_ns,0.115473
pembroke_dsc,period_ns,12.82
pembroke_dsc,power_mw,110.609
pembroke_dsc,setup_slack_ns,0.654698
pembroke_dsc,synth_cells,24256
pembroke_dsc,timed_endpoints,30590
pembroke_dsc,wire_length_um,1.93688e+06
