name,figure,value
fit_tile,bench_hypotheses_per_crossing,75
fit_tile,cell_area_um2,10117.5
fit_tile,core_area_um2,14359
fit_tile,die_area_um2,14886.1
fit_tile,excepted_endpoints,0
fit_tile,exceptions,2
fit_tile,hold_slack_ns,0.007036
fit_tile,period_ns,1
fit_tile,power_mw,16.9404
fit_tile,setup_slack_ns,0.023615
fit_tile,synth_cells,54754
fit_tile,timed_endpoints,53888
fit_tile,wire_length_um,314930
spb,bench_full_end_ns,2305
spb,bench_full_start_ns,1555
spb,bench_hypotheses_per_crossing,75
spb,bench_idle_end_ns,7396
spb,bench_idle_start_ns,4896
spb,bench_segment_latency_cycles,8
spb,cell_area_um2,10208.9
spb,core_area_um2,16713.2
spb,die_area_um2,143503
spb,excepted_endpoints,1068
spb,exceptions,5
spb,hold_slack_ns,0.005067
spb,max_delays_ns,0.4
spb,period_ns,1
spb,power_mw,198.393
spb,setup_slack_ns,0.034105
spb,synth_cells,45058
spb,timed_endpoints,64362
spb,wire_length_um,607069
