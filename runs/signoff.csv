name,figure,value
attn_slice,bench_attention_cycles,16400
attn_slice,bench_lane_width,4
attn_slice,cell_area_um2,11334
attn_slice,core_area_um2,27678.6
attn_slice,die_area_um2,28432.5
attn_slice,excepted_endpoints,32
attn_slice,exceptions,6
attn_slice,hold_slack_ns,0.00862
attn_slice,max_delays_ns,0.952
attn_slice,period_ns,0.952
attn_slice,power_mw,46.7763
attn_slice,setup_slack_ns,0.020559
attn_slice,synth_cells,56816
attn_slice,timed_endpoints,76593
attn_slice,wire_length_um,420015
