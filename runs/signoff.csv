name,figure,value
ers_stop,bench_cycles,18587
ers_stop,bench_stop_gbps,135.728
ers_stop,bench_virus_end_ns,16676.5
ers_stop,bench_virus_schedule_match,1
ers_stop,bench_virus_start_ns,2342.9
ers_stop,cell_area_um2,5927.53
ers_stop,core_area_um2,9758.51
ers_stop,die_area_um2,9824
ers_stop,excepted_endpoints,0
ers_stop,exceptions,2
ers_stop,hold_slack_ns,0.007469
ers_stop,period_ns,0.943
ers_stop,power_mw,15.1917
ers_stop,setup_slack_ns,0.012501
ers_stop,synth_cells,27154
ers_stop,timed_endpoints,36802
ers_stop,wire_length_um,312461
ers_top,bench_cycles,18587
ers_top,bench_stop_gbps,135.728
ers_top,bench_virus_end_ns,16676.5
ers_top,bench_virus_schedule_match,1
ers_top,bench_virus_start_ns,2342.9
ers_top,cell_area_um2,5885.42
ers_top,core_area_um2,106010
ers_top,die_area_um2,106319
ers_top,excepted_endpoints,10
ers_top,exceptions,8
ers_top,hold_slack_ns,0.005556
ers_top,max_delays_ns,1.776
ers_top,period_ns,0.943
ers_top,power_mw,171.128
ers_top,setup_slack_ns,0.006507
ers_top,synth_cells,18816
ers_top,timed_endpoints,44774
ers_top,wire_length_um,450183
