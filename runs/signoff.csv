name,figure,value
boaster_atc,bench_hit_latency_cycles,5
boaster_atc,bench_hit_lookups_pct,100
boaster_atc,cell_area_um2,9961
boaster_atc,core_area_um2,28289.2
boaster_atc,die_area_um2,31315.8
boaster_atc,excepted_endpoints,30036
boaster_atc,exceptions,15
boaster_atc,hold_slack_ns,0.005996
boaster_atc,max_delays_ns,1.176
boaster_atc,period_ns,1.176
boaster_atc,power_mw,57.0433
boaster_atc,setup_slack_ns,0.138315
boaster_atc,synth_cells,48142
boaster_atc,timed_endpoints,72129
boaster_atc,wire_length_um,661000
boaster_atc_900mhz,bench_hit_latency_cycles,5
boaster_atc_900mhz,bench_hit_lookups_pct,100
boaster_atc_900mhz,cell_area_um2,10050.8
boaster_atc_900mhz,core_area_um2,28289.2
boaster_atc_900mhz,die_area_um2,31315.8
boaster_atc_900mhz,excepted_endpoints,30036
boaster_atc_900mhz,exceptions,15
boaster_atc_900mhz,hold_slack_ns,0.005588
boaster_atc_900mhz,max_delays_ns,1.111
boaster_atc_900mhz,period_ns,1.111
boaster_atc_900mhz,power_mw,60.2202
boaster_atc_900mhz,setup_slack_ns,0.075132
boaster_atc_900mhz,synth_cells,48161
boaster_atc_900mhz,timed_endpoints,72129
boaster_atc_900mhz,wire_length_um,667643
boaster_atc_eco,bench_hit_latency_cycles,5
boaster_atc_eco,bench_hit_lookups_pct,100
boaster_atc_eco,cell_area_um2,9996.53
boaster_atc_eco,core_area_um2,28289.2
boaster_atc_eco,die_area_um2,31315.8
boaster_atc_eco,excepted_endpoints,30036
boaster_atc_eco,exceptions,15
boaster_atc_eco,hold_slack_ns,0.00605
boaster_atc_eco,max_delays_ns,1.176
boaster_atc_eco,period_ns,1.176
boaster_atc_eco,power_mw,57.137
boaster_atc_eco,setup_slack_ns,0.120909
boaster_atc_eco,synth_cells,48142
boaster_atc_eco,timed_endpoints,72129
boaster_atc_eco,wire_length_um,662000
boaster_atc_revb,bench_hit_latency_cycles,5
boaster_atc_revb,bench_hit_lookups_pct,100
boaster_atc_revb,cell_area_um2,10015.7
boaster_atc_revb,core_area_um2,28289.2
boaster_atc_revb,die_area_um2,31315.8
boaster_atc_revb,excepted_endpoints,30042
boaster_atc_revb,exceptions,15
boaster_atc_revb,hold_slack_ns,0.006055
boaster_atc_revb,max_delays_ns,1.176
boaster_atc_revb,period_ns,1.176
boaster_atc_revb,power_mw,57.1441
boaster_atc_revb,setup_slack_ns,0.115473
boaster_atc_revb,synth_cells,48254
boaster_atc_revb,timed_endpoints,72134
boaster_atc_revb,wire_length_um,663658
boaster_atc_revc,bench_hit_latency_cycles,5
boaster_atc_revc,bench_hit_lookups_pct,100
boaster_atc_revc,cell_area_um2,10084.5
boaster_atc_revc,core_area_um2,28289.2
boaster_atc_revc,die_area_um2,31315.8
boaster_atc_revc,excepted_endpoints,30044
boaster_atc_revc,exceptions,15
boaster_atc_revc,hold_slack_ns,0.006063
boaster_atc_revc,max_delays_ns,1.176
boaster_atc_revc,period_ns,1.176
boaster_atc_revc,power_mw,57.2279
boaster_atc_revc,setup_slack_ns,0.046561
boaster_atc_revc,synth_cells,59753
boaster_atc_revc,timed_endpoints,72139
boaster_atc_revc,wire_length_um,664835
boaster_atc_wide,bench_hit_latency_cycles,5
boaster_atc_wide,bench_hit_lookups_pct,100
boaster_atc_wide,cell_area_um2,9994.87
boaster_atc_wide,core_area_um2,28089.4
boaster_atc_wide,die_area_um2,31255
boaster_atc_wide,excepted_endpoints,30046
boaster_atc_wide,exceptions,15
boaster_atc_wide,hold_slack_ns,0.006406
boaster_atc_wide,max_delays_ns,1.176
boaster_atc_wide,period_ns,1.176
boaster_atc_wide,power_mw,57.2083
boaster_atc_wide,setup_slack_ns,0.090237
boaster_atc_wide,synth_cells,48568
boaster_atc_wide,timed_endpoints,72144
boaster_atc_wide,wire_length_um,628236
