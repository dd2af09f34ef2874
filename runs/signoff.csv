name,figure,value
fetch_predictor,bench_blocks_per_cycle,1.863
fetch_predictor,bench_cycles,3643
fetch_predictor,cell_area_um2,8046.09
fetch_predictor,core_area_um2,25194.2
fetch_predictor,die_area_um2,26948.5
fetch_predictor,excepted_endpoints,0
fetch_predictor,exceptions,3
fetch_predictor,hold_slack_ns,0.016631
fetch_predictor,period_ns,1.176
fetch_predictor,power_mw,54.0776
fetch_predictor,setup_slack_ns,0.025652
fetch_predictor,synth_cells,29456
fetch_predictor,timed_endpoints,62485
fetch_predictor,wire_length_um,512707
fetch_predictor_900,bench_blocks_per_cycle,1.863
fetch_predictor_900,bench_cycles,3643
fetch_predictor_900,cell_area_um2,7959.35
fetch_predictor_900,core_area_um2,25194.2
fetch_predictor_900,die_area_um2,26948.5
fetch_predictor_900,excepted_endpoints,0
fetch_predictor_900,exceptions,3
fetch_predictor_900,hold_slack_ns,0.010531
fetch_predictor_900,period_ns,1.111
fetch_predictor_900,power_mw,57.0167
fetch_predictor_900,setup_slack_ns,0.026644
fetch_predictor_900,synth_cells,29240
fetch_predictor_900,timed_endpoints,62485
fetch_predictor_900,wire_length_um,525709
