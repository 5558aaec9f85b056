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
