name,figure,value
balvi_vtx,bench_event_cycles,144
balvi_vtx,bench_latency_cycles,32
balvi_vtx,cell_area_um2,3.2469e+06
balvi_vtx,core_area_um2,7.34098e+06
balvi_vtx,die_area_um2,7.46203e+06
balvi_vtx,excepted_endpoints,1153
balvi_vtx,exceptions,16
balvi_vtx,hold_slack_ns,0.030637
balvi_vtx,max_delays_ns,6.652
balvi_vtx,period_ns,6.652
balvi_vtx,power_mw,190.8
balvi_vtx,setup_slack_ns,0.280813
balvi_vtx,synth_cells,159896
balvi_vtx,timed_endpoints,111960
balvi_vtx,wire_length_um,7.81066e+06
