name,figure,value
canrx,bench_filter_decision_cycles,23
canrx,bench_full_end_ns,57858
canrx,bench_full_start_ns,18008
canrx,bench_host_beat_gaps,0
canrx,bench_host_first_beat_cycles,6
canrx,bench_idle_end_ns,63469
canrx,bench_idle_start_ns,59469
canrx,cell_area_um2,5452.07
canrx,core_area_um2,98075.2
canrx,die_area_um2,99645.2
canrx,excepted_endpoints,204
canrx,exceptions,19
canrx,hold_slack_ns,0.003404
canrx,max_delays_ns,1.666
canrx,period_ns,1.111
canrx,power_mw,77.4053
canrx,setup_slack_ns,0.016125
canrx,synth_cells,24034
canrx,timed_endpoints,27708
canrx,wire_length_um,908848
canrx_group,bench_filter_decision_cycles,23
canrx_group,bench_full_end_ns,57858
canrx_group,bench_full_start_ns,18008
canrx_group,bench_host_beat_gaps,0
canrx_group,bench_host_first_beat_cycles,6
canrx_group,bench_idle_end_ns,63469
canrx_group,bench_idle_start_ns,59469
canrx_group,cell_area_um2,4477.24
canrx_group,core_area_um2,7183.11
canrx_group,die_area_um2,7561.26
canrx_group,excepted_endpoints,880
canrx_group,exceptions,14
canrx_group,hold_slack_ns,0.010891
canrx_group,max_delays_ns,1.666
canrx_group,period_ns,1.111
canrx_group,power_mw,2.78469
canrx_group,setup_slack_ns,0.004067
canrx_group,synth_cells,24031
canrx_group,timed_endpoints,26582
canrx_group,wire_length_um,180446
