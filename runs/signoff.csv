name,figure,value
cardigan_seq,bench_samples_per_cycle,8
cardigan_seq,cell_area_um2,8168.17
cardigan_seq,core_area_um2,19658.5
cardigan_seq,die_area_um2,20913.6
cardigan_seq,excepted_endpoints,162
cardigan_seq,exceptions,14
cardigan_seq,hold_slack_ns,0.012981
cardigan_seq,max_delays_ns,0.941
cardigan_seq,period_ns,0.941176
cardigan_seq,power_mw,122.788
cardigan_seq,setup_slack_ns,0.034159
cardigan_seq,synth_cells,46170
cardigan_seq,timed_endpoints,45120
cardigan_seq,wire_length_um,271811
