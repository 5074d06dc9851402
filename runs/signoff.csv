name,figure,value
maracayo_ckc,bench_line_interval_cycles,2
maracayo_ckc,bench_max_latency_cycles,14
maracayo_ckc,cell_area_um2,11788.2
maracayo_ckc,core_area_um2,34721.4
maracayo_ckc,die_area_um2,35579.9
maracayo_ckc,excepted_endpoints,5744
maracayo_ckc,exceptions,20
maracayo_ckc,hold_slack_ns,0.007735
maracayo_ckc,max_delays_ns,10.941
maracayo_ckc,period_ns,0.941
maracayo_ckc,power_mw,66.7276
maracayo_ckc,setup_slack_ns,0.017557
maracayo_ckc,synth_cells,62681
maracayo_ckc,timed_endpoints,57820
maracayo_ckc,wire_length_um,955519
