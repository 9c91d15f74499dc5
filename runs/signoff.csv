name,figure,value
tl1_bank,bench_cycles,3855
tl1_bank,bench_hit_latency_cycles,12
tl1_bank,bench_hit_quads_per_cycle,1
tl1_bank,cell_area_um2,4156.34
tl1_bank,core_area_um2,17557.6
tl1_bank,die_area_um2,18137.1
tl1_bank,excepted_endpoints,0
tl1_bank,exceptions,4
tl1_bank,hold_slack_ns,0.007746
tl1_bank,period_ns,0.909
tl1_bank,power_mw,51.6112
tl1_bank,setup_slack_ns,0.007781
tl1_bank,synth_cells,22234
tl1_bank,timed_endpoints,30105
tl1_bank,wire_length_um,305923
yambio_tl1,bench_cycles,3855
yambio_tl1,bench_hit_latency_cycles,12
yambio_tl1,bench_hit_quads_per_cycle,1
yambio_tl1,cell_area_um2,4593.25
yambio_tl1,core_area_um2,86375.4
yambio_tl1,die_area_um2,87655
yambio_tl1,excepted_endpoints,0
yambio_tl1,exceptions,5
yambio_tl1,hold_slack_ns,-0.029684
yambio_tl1,period_ns,0.909
yambio_tl1,power_mw,245.125
yambio_tl1,setup_slack_ns,-0.400018
yambio_tl1,synth_cells,18235
yambio_tl1,timed_endpoints,33468
yambio_tl1,wire_length_um,697205
