name,figure,value
fetch_predictor,bench_blocks_per_cycle,1.863
fetch_predictor,bench_cycles,3643
fetch_predictor,cell_area_um2,8025.77
fetch_predictor,core_area_um2,25194.2
fetch_predictor,die_area_um2,26948.5
fetch_predictor,excepted_endpoints,0
fetch_predictor,exceptions,3
fetch_predictor,hold_slack_ns,0.015754
fetch_predictor,period_ns,1.176
fetch_predictor,power_mw,53.9139
fetch_predictor,setup_slack_ns,0.03264
fetch_predictor,synth_cells,29393
fetch_predictor,timed_endpoints,62505
fetch_predictor,wire_length_um,516317
fetch_predictor_256x32,bench_blocks_per_cycle,1.863
fetch_predictor_256x32,bench_cycles,3643
fetch_predictor_256x32,cell_area_um2,8090.5
fetch_predictor_256x32,core_area_um2,25194.2
fetch_predictor_256x32,die_area_um2,26948.5
fetch_predictor_256x32,excepted_endpoints,0
fetch_predictor_256x32,exceptions,3
fetch_predictor_256x32,hold_slack_ns,0.013059
fetch_predictor_256x32,period_ns,1.176
fetch_predictor_256x32,power_mw,73.3969
fetch_predictor_256x32,setup_slack_ns,0.028509
fetch_predictor_256x32,synth_cells,29970
fetch_predictor_256x32,timed_endpoints,62677
fetch_predictor_256x32,wire_length_um,523604
fetch_predictor_900,bench_blocks_per_cycle,1.863
fetch_predictor_900,bench_cycles,3643
fetch_predictor_900,cell_area_um2,8101.92
fetch_predictor_900,core_area_um2,25194.2
fetch_predictor_900,die_area_um2,26948.5
fetch_predictor_900,excepted_endpoints,0
fetch_predictor_900,exceptions,3
fetch_predictor_900,hold_slack_ns,0.014818
fetch_predictor_900,period_ns,1.111
fetch_predictor_900,power_mw,56.9934
fetch_predictor_900,setup_slack_ns,0.021838
fetch_predictor_900,synth_cells,29398
fetch_predictor_900,timed_endpoints,62505
fetch_predictor_900,wire_length_um,520216
fetch_predictor_900_2to1,bench_blocks_per_cycle,1.863
fetch_predictor_900_2to1,bench_cycles,3643
fetch_predictor_900_2to1,cell_area_um2,8042.95
fetch_predictor_900_2to1,core_area_um2,25571.2
fetch_predictor_900_2to1,die_area_um2,27058.6
fetch_predictor_900_2to1,excepted_endpoints,0
fetch_predictor_900_2to1,exceptions,3
fetch_predictor_900_2to1,hold_slack_ns,0.015037
fetch_predictor_900_2to1,period_ns,1.111
fetch_predictor_900_2to1,power_mw,56.7931
fetch_predictor_900_2to1,setup_slack_ns,0.030918
fetch_predictor_900_2to1,synth_cells,29434
fetch_predictor_900_2to1,timed_endpoints,62517
fetch_predictor_900_2to1,wire_length_um,487037
fetch_predictor_900_eco,bench_blocks_per_cycle,1.863
fetch_predictor_900_eco,bench_cycles,3643
fetch_predictor_900_eco,cell_area_um2,8101.92
fetch_predictor_900_eco,core_area_um2,25194.2
fetch_predictor_900_eco,die_area_um2,26948.5
fetch_predictor_900_eco,excepted_endpoints,0
fetch_predictor_900_eco,exceptions,3
fetch_predictor_900_eco,hold_slack_ns,0.014818
fetch_predictor_900_eco,period_ns,1.111
fetch_predictor_900_eco,power_mw,57.0069
fetch_predictor_900_eco,setup_slack_ns,0.021828
fetch_predictor_900_eco,synth_cells,29434
fetch_predictor_900_eco,timed_endpoints,62511
fetch_predictor_900_eco,wire_length_um,521005
fetch_predictor_eco,bench_blocks_per_cycle,1.863
fetch_predictor_eco,bench_cycles,3643
fetch_predictor_eco,cell_area_um2,8025.77
fetch_predictor_eco,core_area_um2,25194.2
fetch_predictor_eco,die_area_um2,26948.5
fetch_predictor_eco,excepted_endpoints,0
fetch_predictor_eco,exceptions,3
fetch_predictor_eco,hold_slack_ns,0.015754
fetch_predictor_eco,period_ns,1.176
fetch_predictor_eco,power_mw,53.9313
fetch_predictor_eco,setup_slack_ns,0.032391
fetch_predictor_eco,synth_cells,29396
fetch_predictor_eco,timed_endpoints,62511
fetch_predictor_eco,wire_length_um,517259
