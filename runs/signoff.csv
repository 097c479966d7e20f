name,figure,value
dasyure_fpn,bench_cycles,11775
dasyure_fpn,bench_latency_cycles,5
dasyure_fpn,bench_throughput_gpixel_s,11.6
dasyure_fpn,cell_area_um2,17788
dasyure_fpn,core_area_um2,119692
dasyure_fpn,die_area_um2,119929
dasyure_fpn,excepted_endpoints,0
dasyure_fpn,exceptions,2
dasyure_fpn,hold_slack_ns,0.001401
dasyure_fpn,period_ns,0.6896
dasyure_fpn,power_mw,356.568
dasyure_fpn,setup_slack_ns,0.009099
dasyure_fpn,synth_cells,87921
dasyure_fpn,timed_endpoints,130608
dasyure_fpn,wire_length_um,1.27932e+06
