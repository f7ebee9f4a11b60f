name,figure,value
magnesite_siso,bench_cycles,11049
magnesite_siso,bench_latency_cycles,840
magnesite_siso,bench_throughput_mbps,7500
magnesite_siso,cell_area_um2,5358.12
magnesite_siso,core_area_um2,188894
magnesite_siso,die_area_um2,194080
magnesite_siso,excepted_endpoints,0
magnesite_siso,exceptions,1
magnesite_siso,hold_slack_ns,0.007692
magnesite_siso,period_ns,1.06667
magnesite_siso,power_mw,296.888
magnesite_siso,setup_slack_ns,0.11123
magnesite_siso,synth_cells,29536
magnesite_siso,timed_endpoints,57025
magnesite_siso,wire_length_um,542043
magnesite_siso_1000,bench_cycles,11049
magnesite_siso_1000,bench_latency_cycles,840
magnesite_siso_1000,bench_throughput_mbps,7500
magnesite_siso_1000,cell_area_um2,4784.78
magnesite_siso_1000,core_area_um2,188894
magnesite_siso_1000,die_area_um2,194080
magnesite_siso_1000,excepted_endpoints,0
magnesite_siso_1000,exceptions,1
magnesite_siso_1000,hold_slack_ns,0.011348
magnesite_siso_1000,period_ns,1
magnesite_siso_1000,power_mw,313.668
magnesite_siso_1000,setup_slack_ns,0.021594
magnesite_siso_1000,synth_cells,26721
magnesite_siso_1000,throughput_1000_mbps,8000
magnesite_siso_1000,timed_endpoints,54209
magnesite_siso_1000,wire_length_um,504454
siso_tile,bench_cycles,11049
siso_tile,bench_latency_cycles,840
siso_tile,bench_throughput_mbps,7500
siso_tile,cell_area_um2,5192.64
siso_tile,core_area_um2,9245.02
siso_tile,die_area_um2,9673.55
siso_tile,excepted_endpoints,0
siso_tile,exceptions,1
siso_tile,hold_slack_ns,0.007962
siso_tile,period_ns,1.06667
siso_tile,power_mw,11.2068
siso_tile,setup_slack_ns,0.037566
siso_tile,synth_cells,34522
siso_tile,timed_endpoints,28879
siso_tile,wire_length_um,179861
siso_tile_1000,bench_cycles,11049
siso_tile_1000,bench_latency_cycles,840
siso_tile_1000,bench_throughput_mbps,7500
siso_tile_1000,cell_area_um2,4997.67
siso_tile_1000,core_area_um2,9245.02
siso_tile_1000,die_area_um2,9673.55
siso_tile_1000,excepted_endpoints,0
siso_tile_1000,exceptions,1
siso_tile_1000,hold_slack_ns,0.004177
siso_tile_1000,period_ns,1
siso_tile_1000,power_mw,11.8197
siso_tile_1000,setup_slack_ns,0.024852
siso_tile_1000,synth_cells,33807
siso_tile_1000,timed_endpoints,28558
siso_tile_1000,wire_length_um,170451
