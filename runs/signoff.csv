name,figure,value
pat_channel,bench_samples_per_cycle,1
pat_channel,bench_workload_end_ns,461709
pat_channel,bench_workload_start_ns,52439
pat_channel,cell_area_um2,546465
pat_channel,core_area_um2,1.34533e+06
pat_channel,die_area_um2,1.36346e+06
pat_channel,excepted_endpoints,8
pat_channel,exceptions,11
pat_channel,hold_slack_ns,0.027218
pat_channel,max_delays_ns,4.99996
pat_channel,period_ns,7.1428
pat_channel,power_mw,36.8398
pat_channel,setup_slack_ns,0.091625
pat_channel,synth_cells,25058
pat_channel,timed_endpoints,56349
pat_channel,wire_length_um,1.77535e+06
vortex_pat,bench_samples_per_cycle,1
vortex_pat,bench_workload_end_ns,461709
vortex_pat,bench_workload_start_ns,52439
vortex_pat,cell_area_um2,400962
vortex_pat,core_area_um2,6.58862e+06
vortex_pat,die_area_um2,6.90492e+06
vortex_pat,excepted_endpoints,6446
vortex_pat,exceptions,31
vortex_pat,hold_slack_ns,0.047214
vortex_pat,max_delays_ns,117.143
vortex_pat,period_ns,7.1428
vortex_pat,power_mw,183.346
vortex_pat,setup_slack_ns,0.060192
vortex_pat,synth_cells,17604
vortex_pat,timed_endpoints,39947
vortex_pat,wire_length_um,1.9622e+06
