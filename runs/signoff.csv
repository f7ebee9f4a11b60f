name,figure,value
siso_tile,bench_cycles,11049
siso_tile,bench_latency_cycles,840
siso_tile,bench_throughput_mbps,7500
siso_tile,cell_area_um2,5348.34
siso_tile,core_area_um2,9585.13
siso_tile,die_area_um2,10021.5
siso_tile,excepted_endpoints,0
siso_tile,exceptions,2
siso_tile,hold_slack_ns,0.004733
siso_tile,period_ns,1.06667
siso_tile,power_mw,12.2977
siso_tile,setup_slack_ns,0.029123
siso_tile,synth_cells,35446
siso_tile,timed_endpoints,23090
siso_tile,wire_length_um,181976
