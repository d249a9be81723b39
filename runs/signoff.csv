name,figure,value
rtm,bench_hit_trap_latency,9
rtm,bench_records_per_kcycle,1442
rtm,cell_area_um2,12095.3
rtm,core_area_um2,31953.3
rtm,die_area_um2,33641.3
rtm,excepted_endpoints,10832
rtm,exceptions,12
rtm,hold_slack_ns,-0.014664
rtm,max_delays_ns,11.2195
rtm,period_ns,1.2195
rtm,power_mw,75.6988
rtm,setup_slack_ns,-0.025506
rtm,synth_cells,67738
rtm,timed_endpoints,56066
rtm,wire_length_um,991734
