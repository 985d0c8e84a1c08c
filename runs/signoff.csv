name,figure,value
zap_engine,bench_land_cycles,6554
zap_engine,bench_lookup_cycles,3
zap_engine,bench_update_cycles,1585
zap_engine,cell_area_um2,923439
zap_engine,core_area_um2,3.89559e+06
zap_engine,die_area_um2,3.9263e+06
zap_engine,excepted_endpoints,2545
zap_engine,exceptions,13
zap_engine,hold_slack_ns,0.068006
zap_engine,max_delays_ns,8
zap_engine,period_ns,8.7
zap_engine,power_mw,38.6281
zap_engine,setup_slack_ns,0.373953
zap_engine,synth_cells,48867
zap_engine,timed_endpoints,28368
zap_engine,wire_length_um,5.21826e+06
zap_engine_a1,bench_land_cycles,6554
zap_engine_a1,bench_lookup_cycles,3
zap_engine_a1,bench_update_cycles,1585
zap_engine_a1,cell_area_um2,923439
zap_engine_a1,core_area_um2,3.89559e+06
zap_engine_a1,die_area_um2,3.9263e+06
zap_engine_a1,excepted_endpoints,2715
zap_engine_a1,exceptions,13
zap_engine_a1,hold_slack_ns,0.067973
zap_engine_a1,max_delays_ns,8
zap_engine_a1,period_ns,8.7
zap_engine_a1,power_mw,38.6726
zap_engine_a1,setup_slack_ns,0.373373
zap_engine_a1,synth_cells,48649
zap_engine_a1,timed_endpoints,28404
zap_engine_a1,wire_length_um,5.23156e+06
zap_engine_b0,bench_land_cycles,6554
zap_engine_b0,bench_lookup_cycles,3
zap_engine_b0,bench_update_cycles,1585
zap_engine_b0,cell_area_um2,923501
zap_engine_b0,core_area_um2,3.89559e+06
zap_engine_b0,die_area_um2,3.9263e+06
zap_engine_b0,eco_changed_share,0.000357607
zap_engine_b0,excepted_endpoints,2545
zap_engine_b0,exceptions,13
zap_engine_b0,hold_slack_ns,0.067988
zap_engine_b0,max_delays_ns,8
zap_engine_b0,period_ns,8.33
zap_engine_b0,power_mw,40.3483
zap_engine_b0,setup_slack_ns,0.259378
zap_engine_b0,synth_cells,48867
zap_engine_b0,timed_endpoints,28368
zap_engine_b0,wire_length_um,5.21935e+06
zap_engine_b1,bench_land_cycles,6554
zap_engine_b1,bench_lookup_cycles,3
zap_engine_b1,bench_update_cycles,1585
zap_engine_b1,cell_area_um2,923501
zap_engine_b1,core_area_um2,3.89559e+06
zap_engine_b1,die_area_um2,3.9263e+06
zap_engine_b1,excepted_endpoints,2715
zap_engine_b1,exceptions,13
zap_engine_b1,hold_slack_ns,0.06794
zap_engine_b1,max_delays_ns,8
zap_engine_b1,period_ns,8.33
zap_engine_b1,power_mw,40.3949
zap_engine_b1,setup_slack_ns,0.21446
zap_engine_b1,synth_cells,48649
zap_engine_b1,timed_endpoints,28404
zap_engine_b1,wire_length_um,5.23259e+06
