name,figure,value
hor,bench_cycles,16220
hor,bench_hit_rate,0.9991
hor,bench_hit_rate_uneven,1
hor,bench_record_latency,7
hor,cell_area_um2,7754.23
hor,core_area_um2,30611
hor,die_area_um2,31371.5
hor,excepted_endpoints,2236
hor,exceptions,11
hor,hold_slack_ns,0.010117
hor,max_delays_ns,1.176
hor,period_ns,1.176
hor,power_mw,56.0153
hor,setup_slack_ns,0.077856
hor,synth_cells,47575
hor,timed_endpoints,39222
hor,wire_length_um,425026
hor_eco,bench_cycles,16220
hor_eco,bench_hit_rate,0.9991
hor_eco,bench_hit_rate_uneven,1
hor_eco,bench_record_latency,7
hor_eco,cell_area_um2,7754.23
hor_eco,core_area_um2,30611
hor_eco,die_area_um2,31371.5
hor_eco,eco_changed_pct,0.117088
hor_eco,excepted_endpoints,2236
hor_eco,exceptions,11
hor_eco,hold_slack_ns,0.010117
hor_eco,max_delays_ns,1.176
hor_eco,period_ns,1.176
hor_eco,power_mw,56.0191
hor_eco,setup_slack_ns,0.077856
hor_eco,synth_cells,47575
hor_eco,timed_endpoints,39222
hor_eco,wire_length_um,425624
