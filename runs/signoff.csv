name,figure,value
rtm,bench_hit_trap_latency,9
rtm,bench_records_per_kcycle,1491
rtm,cell_area_um2,12937.8
rtm,core_area_um2,31953.3
rtm,die_area_um2,33641.3
rtm,excepted_endpoints,10958
rtm,exceptions,12
rtm,hold_slack_ns,0.004169
rtm,max_delays_ns,12.2195
rtm,period_ns,1.2195
rtm,power_mw,89.6685
rtm,setup_slack_ns,0.0108
rtm,synth_cells,68423
rtm,timed_endpoints,57616
rtm,wire_length_um,1.03441e+06
rtm_850,bench_hit_trap_latency,9
rtm_850,bench_records_per_kcycle,1504
rtm_850,cell_area_um2,12937.8
rtm_850,core_area_um2,31953.3
rtm_850,die_area_um2,33641.3
rtm_850,excepted_endpoints,10958
rtm_850,exceptions,12
rtm_850,hold_slack_ns,0.004169
rtm_850,max_delays_ns,12.1765
rtm_850,period_ns,1.1765
rtm_850,power_mw,91.0901
rtm_850,setup_slack_ns,0.006559
rtm_850,synth_cells,68423
rtm_850,timed_endpoints,57616
rtm_850,wire_length_um,1.03441e+06
