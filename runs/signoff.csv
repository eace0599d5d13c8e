name,figure,value
attn_slice,bench_cycles,50443
attn_slice,cell_area_um2,11431.9
attn_slice,core_area_um2,27678.6
attn_slice,die_area_um2,28432.5
attn_slice,excepted_endpoints,32
attn_slice,exceptions,6
attn_slice,hold_slack_ns,0.010132
attn_slice,max_delays_ns,0.952
attn_slice,period_ns,0.952
attn_slice,power_mw,45.7216
attn_slice,setup_slack_ns,0.022202
attn_slice,synth_cells,56816
attn_slice,timed_endpoints,76593
attn_slice,wire_length_um,422840
yorkton_attn,attention_cycles_w16,4100
yorkton_attn,bench_attention_cycles,16400
yorkton_attn,bench_lane_width,4
yorkton_attn,cell_area_um2,15234.4
yorkton_attn,core_area_um2,349888
yorkton_attn,die_area_um2,352723
yorkton_attn,excepted_endpoints,41307
yorkton_attn,exceptions,16
yorkton_attn,hold_slack_ns,0.009909
yorkton_attn,max_delays_ns,36.904
yorkton_attn,period_ns,0.952
yorkton_attn,power_mw,408.241
yorkton_attn,setup_slack_ns,0.046185
yorkton_attn,synth_cells,45040
yorkton_attn,timed_endpoints,102576
yorkton_attn,wire_length_um,2.38756e+06
