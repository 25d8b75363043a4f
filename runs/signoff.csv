name,figure,value
amaryllis,bench_frame_cycles,32
amaryllis,bench_hf_iq_latency,9
amaryllis,bench_hf_tx_latency,7
amaryllis,bench_iq_words_per_frame,15
amaryllis,cell_area_um2,705490
amaryllis,core_area_um2,3.25936e+06
amaryllis,die_area_um2,6.28284e+06
amaryllis,excepted_endpoints,2138
amaryllis,exceptions,41
amaryllis,hold_slack_ns,0.069813
amaryllis,max_delays_ns,8
amaryllis,multicycles,3
amaryllis,period_ns,8.138
amaryllis,power_mw,66.0026
amaryllis,setup_slack_ns,0.274326
amaryllis,synth_cells,24445
amaryllis,timed_endpoints,43232
amaryllis,wire_length_um,1.95277e+06
amaryllis-eco,bench_frame_cycles,32
amaryllis-eco,bench_hf_iq_latency,9
amaryllis-eco,bench_hf_tx_latency,7
amaryllis-eco,bench_iq_words_per_frame,15
amaryllis-eco,cell_area_um2,705947
amaryllis-eco,core_area_um2,3.25936e+06
amaryllis-eco,die_area_um2,6.28284e+06
amaryllis-eco,excepted_endpoints,2138
amaryllis-eco,exceptions,41
amaryllis-eco,hold_slack_ns,0.073306
amaryllis-eco,max_delays_ns,8
amaryllis-eco,multicycles,3
amaryllis-eco,period_ns,8.138
amaryllis-eco,power_mw,66.0499
amaryllis-eco,setup_slack_ns,0.274326
amaryllis-eco,synth_cells,24271
amaryllis-eco,timed_endpoints,43253
amaryllis-eco,wire_length_um,1.9586e+06
amaryllis-r12,bench_frame_cycles,32
amaryllis-r12,bench_hf_iq_latency,9
amaryllis-r12,bench_hf_tx_latency,7
amaryllis-r12,bench_iq_words_per_frame,15
amaryllis-r12,cell_area_um2,672536
amaryllis-r12,core_area_um2,3.17648e+06
amaryllis-r12,die_area_um2,6.16549e+06
amaryllis-r12,excepted_endpoints,1502
amaryllis-r12,exceptions,41
amaryllis-r12,hold_slack_ns,0.081477
amaryllis-r12,max_delays_ns,8
amaryllis-r12,multicycles,3
amaryllis-r12,period_ns,8.138
amaryllis-r12,power_mw,64.4307
amaryllis-r12,setup_slack_ns,0.544284
amaryllis-r12,synth_cells,24266
amaryllis-r12,timed_endpoints,43250
amaryllis-r12,wire_length_um,2.12754e+06
