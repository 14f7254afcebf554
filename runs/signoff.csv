name,figure,value
hinge_slice,bench_latency_cycles,38
hinge_slice,bench_vector_cycles,32
hinge_slice,cell_area_um2,7358.19
hinge_slice,core_area_um2,23211.5
hinge_slice,die_area_um2,23914.3
hinge_slice,excepted_endpoints,228
hinge_slice,exceptions,12
hinge_slice,hold_slack_ns,0.00985
hinge_slice,latency_spread_cycles,0
hinge_slice,max_delays_ns,0.941
hinge_slice,period_ns,0.941
hinge_slice,power_mw,78.5155
hinge_slice,setup_slack_ns,0.099267
hinge_slice,stream_msps,33.2094
hinge_slice,synth_cells,49730
hinge_slice,timed_endpoints,33560
hinge_slice,wire_length_um,301872
