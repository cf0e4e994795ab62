name,figure,value
boaster_atc,bench_hit_latency_cycles,5
boaster_atc,bench_hit_lookups_pct,100
boaster_atc,cell_area_um2,10425.7
boaster_atc,core_area_um2,28289.2
boaster_atc,die_area_um2,31315.8
boaster_atc,excepted_endpoints,30036
boaster_atc,exceptions,15
boaster_atc,hold_slack_ns,0.0126
boaster_atc,max_delays_ns,1.176
boaster_atc,period_ns,1.176
boaster_atc,power_mw,56.8717
boaster_atc,setup_slack_ns,0.103251
boaster_atc,synth_cells,48142
boaster_atc,timed_endpoints,72129
boaster_atc,wire_length_um,617061
