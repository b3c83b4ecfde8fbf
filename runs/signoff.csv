name,figure,value
ec_lane,bench_latency_sym_cycles,9
ec_lane,bench_samples_per_sym_cycle,24
ec_lane,cell_area_um2,4354.04
ec_lane,core_area_um2,10097.2
ec_lane,die_area_um2,10538.1
ec_lane,excepted_endpoints,0
ec_lane,exceptions,4
ec_lane,hold_slack_ns,0.007294
ec_lane,period_ns,0.9375
ec_lane,power_mw,37.4267
ec_lane,setup_slack_ns,0.029648
ec_lane,synth_cells,25409
ec_lane,timed_endpoints,15026
ec_lane,wire_length_um,134814
ec_lane-round,bench_latency_sym_cycles,9
ec_lane-round,bench_samples_per_sym_cycle,24
ec_lane-round,cell_area_um2,4366.3
ec_lane-round,core_area_um2,10097.2
ec_lane-round,die_area_um2,10538.1
ec_lane-round,excepted_endpoints,0
ec_lane-round,exceptions,4
ec_lane-round,hold_slack_ns,0.004985
ec_lane-round,period_ns,0.9375
ec_lane-round,power_mw,37.4509
ec_lane-round,setup_slack_ns,0.017265
ec_lane-round,synth_cells,25544
ec_lane-round,timed_endpoints,15026
ec_lane-round,wire_length_um,137168
ec_top,bench_latency_sym_cycles,9
ec_top,bench_samples_per_sym_cycle,24
ec_top,cell_area_um2,2053.43
ec_top,core_area_um2,116406
ec_top,die_area_um2,118041
ec_top,excepted_endpoints,3400
ec_top,exceptions,12
ec_top,hold_slack_ns,0.005954
ec_top,latency_spread_sym_cycles,0
ec_top,max_delays_ns,0.9375
ec_top,multicycles,7
ec_top,period_ns,0.9375
ec_top,power_mw,313.243
ec_top,setup_slack_ns,0.091007
ec_top,synth_cells,6690
ec_top,timed_endpoints,12136
ec_top,wire_length_um,408556
ec_top-round,bench_latency_sym_cycles,9
ec_top-round,bench_samples_per_sym_cycle,24
ec_top-round,cell_area_um2,2055.09
ec_top-round,core_area_um2,116406
ec_top-round,die_area_um2,118041
ec_top-round,excepted_endpoints,3400
ec_top-round,exceptions,12
ec_top-round,hold_slack_ns,0.005533
ec_top-round,latency_spread_sym_cycles,0
ec_top-round,max_delays_ns,0.9375
ec_top-round,multicycles,7
ec_top-round,period_ns,0.9375
ec_top-round,power_mw,313.387
ec_top-round,setup_slack_ns,0.059149
ec_top-round,synth_cells,6700
ec_top-round,timed_endpoints,12138
ec_top-round,wire_length_um,410163
