name,figure,value
balvi_vtx,bench_event_cycles,144
balvi_vtx,bench_latency_cycles,32
balvi_vtx,cell_area_um2,3.28001e+06
balvi_vtx,core_area_um2,7.34098e+06
balvi_vtx,die_area_um2,7.46203e+06
balvi_vtx,excepted_endpoints,1154
balvi_vtx,exceptions,16
balvi_vtx,hold_slack_ns,0.054962
balvi_vtx,max_delays_ns,6.652
balvi_vtx,period_ns,6.652
balvi_vtx,power_mw,327.086
balvi_vtx,setup_slack_ns,0.414789
balvi_vtx,synth_cells,154571
balvi_vtx,timed_endpoints,112713
balvi_vtx,wire_length_um,8.04184e+06
balvi_vtx-metal,bench_event_cycles,144
balvi_vtx-metal,bench_latency_cycles,32
balvi_vtx-metal,cell_area_um2,3.28001e+06
balvi_vtx-metal,core_area_um2,7.34098e+06
balvi_vtx-metal,die_area_um2,7.46203e+06
balvi_vtx-metal,excepted_endpoints,1155
balvi_vtx-metal,exceptions,16
balvi_vtx-metal,hold_slack_ns,0.054877
balvi_vtx-metal,max_delays_ns,6.652
balvi_vtx-metal,period_ns,6.652
balvi_vtx-metal,power_mw,327.087
balvi_vtx-metal,setup_slack_ns,0.414789
balvi_vtx-metal,synth_cells,154387
balvi_vtx-metal,timed_endpoints,112716
balvi_vtx-metal,wire_length_um,8.04261e+06
