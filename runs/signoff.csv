name,figure,value
tl1_bank,bench_cycles,3708
tl1_bank,bench_hit_latency_cycles,12
tl1_bank,bench_hit_quads_per_cycle,1
tl1_bank,cell_area_um2,4033.97
tl1_bank,core_area_um2,17557.6
tl1_bank,die_area_um2,18137.1
tl1_bank,excepted_endpoints,0
tl1_bank,exceptions,4
tl1_bank,hold_slack_ns,-0.03844
tl1_bank,period_ns,0.909
tl1_bank,power_mw,51.5517
tl1_bank,setup_slack_ns,-0.067537
tl1_bank,synth_cells,22208
tl1_bank,timed_endpoints,30105
tl1_bank,wire_length_um,301649
