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
dasyure_fpn_eco,bench_cycles,11787
dasyure_fpn_eco,bench_latency_cycles,5
dasyure_fpn_eco,bench_throughput_gpixel_s,11.6
dasyure_fpn_eco,cell_area_um2,17995.8
dasyure_fpn_eco,core_area_um2,119692
dasyure_fpn_eco,die_area_um2,119929
dasyure_fpn_eco,excepted_endpoints,0
dasyure_fpn_eco,exceptions,2
dasyure_fpn_eco,hold_slack_ns,0.001786
dasyure_fpn_eco,period_ns,0.6896
dasyure_fpn_eco,power_mw,357.147
dasyure_fpn_eco,setup_slack_ns,0.007571
dasyure_fpn_eco,synth_cells,88700
dasyure_fpn_eco,timed_endpoints,131106
dasyure_fpn_eco,wire_length_um,1.29483e+06
dasyure_fpn_eco12,bench_cycles,11799
dasyure_fpn_eco12,bench_latency_cycles,5
dasyure_fpn_eco12,bench_throughput_gpixel_s,11.6
dasyure_fpn_eco12,cell_area_um2,17995.8
dasyure_fpn_eco12,core_area_um2,119692
dasyure_fpn_eco12,die_area_um2,119929
dasyure_fpn_eco12,excepted_endpoints,0
dasyure_fpn_eco12,exceptions,2
dasyure_fpn_eco12,hold_slack_ns,0.001671
dasyure_fpn_eco12,period_ns,0.6896
dasyure_fpn_eco12,power_mw,357.096
dasyure_fpn_eco12,setup_slack_ns,0.007513
dasyure_fpn_eco12,synth_cells,88728
dasyure_fpn_eco12,timed_endpoints,131112
dasyure_fpn_eco12,wire_length_um,1.29945e+06
