name,figure,value
huila_tm,bench_arrivals_per_kcycle,1000
huila_tm,bench_bist_cycles,5302
huila_tm,bench_departures_per_kcycle,226
huila_tm,bench_one_path_departures_per_kcycle,253
huila_tm,bench_verdict_cycles,9
huila_tm,cell_area_um2,1018.34
huila_tm,core_area_um2,93356.5
huila_tm,die_area_um2,94296.3
huila_tm,excepted_endpoints,544
huila_tm,exceptions,11
huila_tm,hold_slack_ns,0.000148
huila_tm,max_delays_ns,1.176
huila_tm,period_ns,1.176
huila_tm,power_mw,280.006
huila_tm,setup_slack_ns,-0.029227
huila_tm,synth_cells,4292
huila_tm,timed_endpoints,8566
huila_tm,wire_length_um,237098
tm_flow,bench_arrivals_per_kcycle,1000
tm_flow,bench_bank_departures_per_kcycle,368
tm_flow,bench_bank_half_departures_per_kcycle,364
tm_flow,bench_bank_quarter_departures_per_kcycle,378
tm_flow,bench_bank_third_departures_per_kcycle,372
tm_flow,bench_bist_cycles,5302
tm_flow,bench_departures_per_kcycle,398
tm_flow,bench_dropped_classes_arrivals_per_kcycle,1000
tm_flow,bench_dropped_red_arrivals_per_kcycle,1000
tm_flow,bench_dropped_red_departures_per_kcycle,52
tm_flow,bench_dropped_wred_arrivals_per_kcycle,1000
tm_flow,bench_dropped_wred_departures_per_kcycle,52
tm_flow,bench_gaps_e1_departures_per_kcycle,50
tm_flow,bench_gaps_e2_departures_per_kcycle,45
tm_flow,bench_large_stream_cycles,120
tm_flow,bench_new_arrivals_per_kcycle,1000
tm_flow,bench_one_path_departures_per_kcycle,253
tm_flow,bench_shaped3_arrivals_per_kcycle,1000
tm_flow,bench_shaped4_arrivals_per_kcycle,1000
tm_flow,bench_shaped5_arrivals_per_kcycle,1000
tm_flow,bench_spread128_arrivals_per_kcycle,1000
tm_flow,bench_spread192_arrivals_per_kcycle,1000
tm_flow,bench_spread256_arrivals_per_kcycle,1000
tm_flow,bench_spread512_arrivals_per_kcycle,1000
tm_flow,bench_spread512_reads_arrivals_per_kcycle,992
tm_flow,bench_spread64_arrivals_per_kcycle,1000
tm_flow,bench_spread_seed1_arrivals_per_kcycle,1000
tm_flow,bench_spread_seed2_arrivals_per_kcycle,1000
tm_flow,bench_spread_seed3_arrivals_per_kcycle,1000
tm_flow,bench_spread_seed4_arrivals_per_kcycle,1000
tm_flow,bench_spread_seed5_arrivals_per_kcycle,1000
tm_flow,bench_spread_seed6_arrivals_per_kcycle,1000
tm_flow,bench_stream_arrivals_per_kcycle,1000
tm_flow,bench_turns_departures_per_kcycle,359
tm_flow,bench_verdict_cycles,9
tm_flow,cell_area_um2,8692.73
tm_flow,core_area_um2,26553.6
tm_flow,die_area_um2,29795.7
tm_flow,excepted_endpoints,0
tm_flow,exceptions,4
tm_flow,hold_slack_ns,-0.000972
tm_flow,period_ns,1.176
tm_flow,power_mw,114.078
tm_flow,setup_slack_ns,-0.128122
tm_flow,synth_cells,61590
tm_flow,timed_endpoints,34548
tm_flow,wire_length_um,693646
tm_queue,bench_arrivals_per_kcycle,1000
tm_queue,bench_bank_departures_per_kcycle,368
tm_queue,bench_bank_half_departures_per_kcycle,364
tm_queue,bench_bank_quarter_departures_per_kcycle,378
tm_queue,bench_bank_third_departures_per_kcycle,372
tm_queue,bench_bist_cycles,5302
tm_queue,bench_departures_per_kcycle,398
tm_queue,bench_dropped_classes_arrivals_per_kcycle,1000
tm_queue,bench_dropped_red_arrivals_per_kcycle,1000
tm_queue,bench_dropped_red_departures_per_kcycle,52
tm_queue,bench_dropped_wred_arrivals_per_kcycle,1000
tm_queue,bench_dropped_wred_departures_per_kcycle,52
tm_queue,bench_gaps_e1_departures_per_kcycle,50
tm_queue,bench_gaps_e2_departures_per_kcycle,45
tm_queue,bench_large_stream_cycles,120
tm_queue,bench_new_arrivals_per_kcycle,1000
tm_queue,bench_one_path_departures_per_kcycle,253
tm_queue,bench_shaped3_arrivals_per_kcycle,1000
tm_queue,bench_shaped4_arrivals_per_kcycle,1000
tm_queue,bench_shaped5_arrivals_per_kcycle,1000
tm_queue,bench_spread128_arrivals_per_kcycle,1000
tm_queue,bench_spread192_arrivals_per_kcycle,1000
tm_queue,bench_spread256_arrivals_per_kcycle,1000
tm_queue,bench_spread512_arrivals_per_kcycle,1000
tm_queue,bench_spread512_reads_arrivals_per_kcycle,992
tm_queue,bench_spread64_arrivals_per_kcycle,1000
tm_queue,bench_spread_seed1_arrivals_per_kcycle,1000
tm_queue,bench_spread_seed2_arrivals_per_kcycle,1000
tm_queue,bench_spread_seed3_arrivals_per_kcycle,1000
tm_queue,bench_spread_seed4_arrivals_per_kcycle,1000
tm_queue,bench_spread_seed5_arrivals_per_kcycle,1000
tm_queue,bench_spread_seed6_arrivals_per_kcycle,1000
tm_queue,bench_stream_arrivals_per_kcycle,1000
tm_queue,bench_turns_departures_per_kcycle,359
tm_queue,bench_verdict_cycles,9
tm_queue,cell_area_um2,4854.4
tm_queue,core_area_um2,11846.9
tm_queue,die_area_um2,12807.1
tm_queue,excepted_endpoints,0
tm_queue,exceptions,4
tm_queue,hold_slack_ns,0.006667
tm_queue,period_ns,1.176
tm_queue,power_mw,40.9602
tm_queue,setup_slack_ns,0.01158
tm_queue,synth_cells,34836
tm_queue,timed_endpoints,28665
tm_queue,wire_length_um,232577
