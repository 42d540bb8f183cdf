name,figure,value
cardigan_seq,bench_samples_per_cycle,8
cardigan_seq,bench_stream_from_ns,32152.3
cardigan_seq,bench_stream_to_ns,43444.3
cardigan_seq,cell_area_um2,8196.95
cardigan_seq,core_area_um2,19658.5
cardigan_seq,die_area_um2,20913.6
cardigan_seq,excepted_endpoints,164
cardigan_seq,exceptions,19
cardigan_seq,hold_slack_ns,0.012424
cardigan_seq,max_delays_ns,0.941
cardigan_seq,period_ns,0.941176
cardigan_seq,power_mw,170.37
cardigan_seq,setup_slack_ns,0.03018
cardigan_seq,synth_cells,46230
cardigan_seq,timed_endpoints,67696
cardigan_seq,wire_length_um,264504
cardigan_seq_1200,bench_samples_per_cycle,8
cardigan_seq_1200,bench_stream_from_ns,32138.2
cardigan_seq_1200,bench_stream_to_ns,42134.2
cardigan_seq_1200,cell_area_um2,8236.65
cardigan_seq_1200,core_area_um2,19658.5
cardigan_seq_1200,die_area_um2,20913.6
cardigan_seq_1200,excepted_endpoints,164
cardigan_seq_1200,exceptions,19
cardigan_seq_1200,hold_slack_ns,0.011319
cardigan_seq_1200,max_delays_ns,0.833
cardigan_seq_1200,period_ns,0.833333
cardigan_seq_1200,power_mw,186.945
cardigan_seq_1200,setup_slack_ns,0.029761
cardigan_seq_1200,synth_cells,46979
cardigan_seq_1200,timed_endpoints,67696
cardigan_seq_1200,wire_length_um,268190
cardigan_seq_1200_eco1,bench_samples_per_cycle,8
cardigan_seq_1200_eco1,bench_stream_from_ns,32138.2
cardigan_seq_1200_eco1,bench_stream_to_ns,42134.2
cardigan_seq_1200_eco1,cell_area_um2,8242.22
cardigan_seq_1200_eco1,core_area_um2,19658.5
cardigan_seq_1200_eco1,die_area_um2,20913.6
cardigan_seq_1200_eco1,excepted_endpoints,164
cardigan_seq_1200_eco1,exceptions,19
cardigan_seq_1200_eco1,hold_slack_ns,0.011325
cardigan_seq_1200_eco1,max_delays_ns,0.833
cardigan_seq_1200_eco1,period_ns,0.833333
cardigan_seq_1200_eco1,power_mw,160.966
cardigan_seq_1200_eco1,setup_slack_ns,0.029765
cardigan_seq_1200_eco1,synth_cells,46829
cardigan_seq_1200_eco1,timed_endpoints,66720
cardigan_seq_1200_eco1,wire_length_um,268351
cardigan_seq_compact,bench_samples_per_cycle,8
cardigan_seq_compact,bench_stream_from_ns,32152.3
cardigan_seq_compact,bench_stream_to_ns,43444.3
cardigan_seq_compact,cell_area_um2,8260.68
cardigan_seq_compact,core_area_um2,15459.5
cardigan_seq_compact,die_area_um2,16574.5
cardigan_seq_compact,excepted_endpoints,164
cardigan_seq_compact,exceptions,19
cardigan_seq_compact,hold_slack_ns,0.012492
cardigan_seq_compact,max_delays_ns,0.941
cardigan_seq_compact,period_ns,0.941176
cardigan_seq_compact,power_mw,147.318
cardigan_seq_compact,setup_slack_ns,0.036424
cardigan_seq_compact,synth_cells,46085
cardigan_seq_compact,timed_endpoints,66720
cardigan_seq_compact,wire_length_um,246445
cardigan_seq_compact_b,bench_samples_per_cycle,8
cardigan_seq_compact_b,bench_stream_from_ns,32152.3
cardigan_seq_compact_b,bench_stream_to_ns,43444.3
cardigan_seq_compact_b,cell_area_um2,8295.28
cardigan_seq_compact_b,core_area_um2,15459.5
cardigan_seq_compact_b,die_area_um2,16574.5
cardigan_seq_compact_b,excepted_endpoints,164
cardigan_seq_compact_b,exceptions,19
cardigan_seq_compact_b,hold_slack_ns,0.011023
cardigan_seq_compact_b,max_delays_ns,0.941
cardigan_seq_compact_b,period_ns,0.941176
cardigan_seq_compact_b,power_mw,147.27
cardigan_seq_compact_b,setup_slack_ns,0.032682
cardigan_seq_compact_b,synth_cells,46392
cardigan_seq_compact_b,timed_endpoints,66720
cardigan_seq_compact_b,wire_length_um,251581
cardigan_seq_compact_eco2,bench_samples_per_cycle,8
cardigan_seq_compact_eco2,bench_stream_from_ns,32152.3
cardigan_seq_compact_eco2,bench_stream_to_ns,43444.3
cardigan_seq_compact_eco2,cell_area_um2,8269.15
cardigan_seq_compact_eco2,core_area_um2,15459.5
cardigan_seq_compact_eco2,die_area_um2,16574.5
cardigan_seq_compact_eco2,excepted_endpoints,170
cardigan_seq_compact_eco2,exceptions,19
cardigan_seq_compact_eco2,hold_slack_ns,0.013297
cardigan_seq_compact_eco2,max_delays_ns,0.941
cardigan_seq_compact_eco2,period_ns,0.941176
cardigan_seq_compact_eco2,power_mw,147.418
cardigan_seq_compact_eco2,setup_slack_ns,-0.061197
cardigan_seq_compact_eco2,synth_cells,46522
cardigan_seq_compact_eco2,timed_endpoints,66720
cardigan_seq_compact_eco2,wire_length_um,256426
cardigan_seq_eco1,bench_samples_per_cycle,8
cardigan_seq_eco1,bench_stream_from_ns,32152.3
cardigan_seq_eco1,bench_stream_to_ns,43444.3
cardigan_seq_eco1,cell_area_um2,8202.87
cardigan_seq_eco1,core_area_um2,19658.5
cardigan_seq_eco1,die_area_um2,20913.6
cardigan_seq_eco1,excepted_endpoints,164
cardigan_seq_eco1,exceptions,19
cardigan_seq_eco1,hold_slack_ns,0.012425
cardigan_seq_eco1,max_delays_ns,0.941
cardigan_seq_eco1,period_ns,0.941176
cardigan_seq_eco1,power_mw,147.294
cardigan_seq_eco1,setup_slack_ns,0.030207
cardigan_seq_eco1,synth_cells,46085
cardigan_seq_eco1,timed_endpoints,66720
cardigan_seq_eco1,wire_length_um,264637
