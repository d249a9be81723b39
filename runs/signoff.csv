name,figure,value
rtm,bench_hit_trap_latency,9
rtm,bench_records_per_kcycle,1515
rtm,cell_area_um2,12827.7
rtm,core_area_um2,31953.3
rtm,die_area_um2,33641.3
rtm,excepted_endpoints,10898
rtm,exceptions,12
rtm,hold_slack_ns,-0.017895
rtm,max_delays_ns,11.2195
rtm,period_ns,1.2195
rtm,power_mw,89.4356
rtm,setup_slack_ns,0.010489
rtm,synth_cells,68219
rtm,timed_endpoints,57620
rtm,wire_length_um,1.02883e+06
