name,figure,value
hor,bench_cycles,16220
hor,bench_hit_rate,0.9991
hor,bench_hit_rate_uneven,1
hor,bench_record_latency,7
hor,cell_area_um2,7858.81
hor,core_area_um2,30611
hor,die_area_um2,31371.5
hor,excepted_endpoints,2236
hor,exceptions,11
hor,hold_slack_ns,0.010445
hor,max_delays_ns,1.176
hor,period_ns,1.176
hor,power_mw,55.9821
hor,setup_slack_ns,0.109524
hor,synth_cells,47575
hor,timed_endpoints,39446
hor,wire_length_um,426729
hor_eco,bench_cycles,16220
hor_eco,bench_hit_rate,0.9991
hor_eco,bench_hit_rate_uneven,1
hor_eco,bench_record_latency,7
hor_eco,cell_area_um2,7858.81
hor_eco,core_area_um2,30611
hor_eco,die_area_um2,31371.5
hor_eco,eco_changed_pct,0.115629
hor_eco,excepted_endpoints,2236
hor_eco,exceptions,11
hor_eco,hold_slack_ns,0.010445
hor_eco,max_delays_ns,1.176
hor_eco,period_ns,1.176
hor_eco,power_mw,55.9866
hor_eco,setup_slack_ns,0.109524
hor_eco,synth_cells,47575
hor_eco,timed_endpoints,39446
hor_eco,wire_length_um,427321
hor_eco_metal,bench_cycles,16220
hor_eco_metal,bench_hit_rate,0.9991
hor_eco_metal,bench_hit_rate_uneven,1
hor_eco_metal,bench_record_latency,7
hor_eco_metal,cell_area_um2,7858.81
hor_eco_metal,core_area_um2,30611
hor_eco_metal,die_area_um2,31371.5
hor_eco_metal,excepted_endpoints,2236
hor_eco_metal,exceptions,11
hor_eco_metal,hold_slack_ns,0.010445
hor_eco_metal,max_delays_ns,1.176
hor_eco_metal,period_ns,1.176
hor_eco_metal,power_mw,55.9866
hor_eco_metal,setup_slack_ns,0.109528
hor_eco_metal,synth_cells,47536
hor_eco_metal,timed_endpoints,39446
hor_eco_metal,wire_length_um,427467
hor_metal,bench_cycles,16220
hor_metal,bench_hit_rate,0.9991
hor_metal,bench_hit_rate_uneven,1
hor_metal,bench_record_latency,7
hor_metal,cell_area_um2,7858.81
hor_metal,core_area_um2,30611
hor_metal,die_area_um2,31371.5
hor_metal,excepted_endpoints,2236
hor_metal,exceptions,11
hor_metal,hold_slack_ns,0.010445
hor_metal,max_delays_ns,1.176
hor_metal,period_ns,1.176
hor_metal,power_mw,55.9822
hor_metal,setup_slack_ns,0.109528
hor_metal,synth_cells,47536
hor_metal,timed_endpoints,39446
hor_metal,wire_length_um,426871
