name,figure,value
fetch_predictor,bench_blocks_per_cycle,1.856
fetch_predictor,bench_cycles,3637
fetch_predictor,cell_area_um2,8102.46
fetch_predictor,core_area_um2,25341.7
fetch_predictor,die_area_um2,27075.4
fetch_predictor,excepted_endpoints,0
fetch_predictor,exceptions,3
fetch_predictor,hold_slack_ns,0.011833
fetch_predictor,period_ns,1.176
fetch_predictor,power_mw,54.5432
fetch_predictor,setup_slack_ns,0.054211
fetch_predictor,synth_cells,29759
fetch_predictor,timed_endpoints,62447
fetch_predictor,wire_length_um,509611
