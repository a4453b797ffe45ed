name,figure,value
fit_tile,bench_full_end_ns,2280
fit_tile,bench_full_start_ns,1530
fit_tile,bench_hypotheses_per_crossing,75
fit_tile,bench_idle_end_ns,7371
fit_tile,bench_idle_start_ns,4871
fit_tile,bench_segment_latency_cycles,8
fit_tile,cell_area_um2,8125.19
fit_tile,core_area_um2,11877.5
fit_tile,die_area_um2,12360.8
fit_tile,excepted_endpoints,0
fit_tile,exceptions,2
fit_tile,hold_slack_ns,0.008132
fit_tile,period_ns,1
fit_tile,power_mw,5.60112
fit_tile,setup_slack_ns,0.024295
fit_tile,synth_cells,45793
fit_tile,timed_endpoints,40978
fit_tile,wire_length_um,239506
spb,bench_full_end_ns,2280
spb,bench_full_start_ns,1530
spb,bench_hypotheses_per_crossing,75
spb,bench_idle_end_ns,7371
spb,bench_idle_start_ns,4871
spb,bench_segment_latency_cycles,8
spb,cell_area_um2,11278.1
spb,core_area_um2,112410
spb,die_area_um2,129285
spb,excepted_endpoints,8
spb,exceptions,4
spb,hold_slack_ns,0.011788
spb,max_delays_ns,0.4
spb,period_ns,1
spb,power_mw,107.866
spb,setup_slack_ns,0.021276
spb,synth_cells,42855
spb,timed_endpoints,60144
spb,wire_length_um,660644
