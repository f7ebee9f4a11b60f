name,figure,value
magnesite_siso,bench_cycles,11049
magnesite_siso,bench_latency_cycles,840
magnesite_siso,bench_throughput_mbps,7500
magnesite_siso,cell_area_um2,4893.51
magnesite_siso,core_area_um2,192805
magnesite_siso,die_area_um2,198027
magnesite_siso,excepted_endpoints,0
magnesite_siso,exceptions,1
magnesite_siso,hold_slack_ns,0.011895
magnesite_siso,period_ns,1.06667
magnesite_siso,power_mw,303.34
magnesite_siso,setup_slack_ns,0.088292
magnesite_siso,synth_cells,26721
magnesite_siso,timed_endpoints,54209
magnesite_siso,wire_length_um,501127
siso_tile,bench_cycles,11049
siso_tile,bench_latency_cycles,840
siso_tile,bench_throughput_mbps,7500
siso_tile,cell_area_um2,5215.15
siso_tile,core_area_um2,9585.13
siso_tile,die_area_um2,10021.5
siso_tile,excepted_endpoints,0
siso_tile,exceptions,1
siso_tile,hold_slack_ns,0.007364
siso_tile,period_ns,1.06667
siso_tile,power_mw,12.2207
siso_tile,setup_slack_ns,0.029692
siso_tile,synth_cells,35446
siso_tile,timed_endpoints,28714
siso_tile,wire_length_um,180957
