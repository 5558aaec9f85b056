name,figure,value
tundra_elenc,bench_cycles_per_tile,32
tundra_elenc,bench_latency_cycles,105
tundra_elenc,cell_area_um2,9416.41
tundra_elenc,core_area_um2,24329.7
tundra_elenc,die_area_um2,25725.4
tundra_elenc,excepted_endpoints,866
tundra_elenc,exceptions,22
tundra_elenc,hold_slack_ns,0.000664
tundra_elenc,max_delays_ns,0.941
tundra_elenc,period_ns,0.941
tundra_elenc,power_mw,74.6937
tundra_elenc,setup_slack_ns,0.002901
tundra_elenc,synth_cells,60763
tundra_elenc,timed_endpoints,39896
tundra_elenc,wire_length_um,376415
tundra_elenc_eco1,bench_cycles_per_tile,32
tundra_elenc_eco1,bench_latency_cycles,105
tundra_elenc_eco1,cell_area_um2,9422.82
tundra_elenc_eco1,core_area_um2,24329.7
tundra_elenc_eco1,die_area_um2,25725.4
tundra_elenc_eco1,excepted_endpoints,866
tundra_elenc_eco1,exceptions,22
tundra_elenc_eco1,hold_slack_ns,0.000664
tundra_elenc_eco1,max_delays_ns,0.941
tundra_elenc_eco1,period_ns,0.941
tundra_elenc_eco1,power_mw,74.6938
tundra_elenc_eco1,setup_slack_ns,0.002901
tundra_elenc_eco1,synth_cells,60767
tundra_elenc_eco1,timed_endpoints,39896
tundra_elenc_eco1,wire_length_um,376601
tundra_elenc_x4,bench_cycles_per_tile,16
tundra_elenc_x4,bench_latency_cycles,69
tundra_elenc_x4,cell_area_um2,11379
tundra_elenc_x4,core_area_um2,28070.6
tundra_elenc_x4,die_area_um2,29568.2
tundra_elenc_x4,excepted_endpoints,866
tundra_elenc_x4,exceptions,22
tundra_elenc_x4,hold_slack_ns,0.007799
tundra_elenc_x4,max_delays_ns,0.941
tundra_elenc_x4,period_ns,0.941
tundra_elenc_x4,power_mw,77.3589
tundra_elenc_x4,setup_slack_ns,0.006608
tundra_elenc_x4,synth_cells,73555
tundra_elenc_x4,timed_endpoints,44640
tundra_elenc_x4,wire_length_um,440032
tundra_elenc_x4_eco1,bench_cycles_per_tile,16
tundra_elenc_x4_eco1,bench_latency_cycles,69
tundra_elenc_x4_eco1,cell_area_um2,11387.2
tundra_elenc_x4_eco1,core_area_um2,28070.6
tundra_elenc_x4_eco1,die_area_um2,29568.2
tundra_elenc_x4_eco1,excepted_endpoints,866
tundra_elenc_x4_eco1,exceptions,22
tundra_elenc_x4_eco1,hold_slack_ns,0.008487
tundra_elenc_x4_eco1,max_delays_ns,0.941
tundra_elenc_x4_eco1,period_ns,0.941
tundra_elenc_x4_eco1,power_mw,77.3603
tundra_elenc_x4_eco1,setup_slack_ns,0.01604
tundra_elenc_x4_eco1,synth_cells,73559
tundra_elenc_x4_eco1,timed_endpoints,44640
tundra_elenc_x4_eco1,wire_length_um,440121
