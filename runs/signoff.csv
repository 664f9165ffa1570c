name,figure,value
d2d_engine,bench_ack_return_cycles,6
d2d_engine,bench_beat_to_egress_cycles,9
d2d_engine,bench_flits_per_kcycle,1000
d2d_engine,bench_idle_end_ns,1899.77
d2d_engine,bench_idle_start_ns,1156.02
d2d_engine,bench_load_end_ns,1081.58
d2d_engine,bench_load_start_ns,372.579
d2d_engine,bench_transit_cycles,6
d2d_engine,cell_area_um2,9173.94
d2d_engine,core_area_um2,26741.4
d2d_engine,die_area_um2,27465.9
d2d_engine,excepted_endpoints,252
d2d_engine,exceptions,4
d2d_engine,hold_slack_ns,0.006127
d2d_engine,max_delays_ns,0.709
d2d_engine,period_ns,0.709
d2d_engine,power_mw,55.2875
d2d_engine,setup_slack_ns,0.007824
d2d_engine,synth_cells,40305
d2d_engine,timed_endpoints,57812
d2d_engine,wire_length_um,537248
d2d_router,bench_ack_return_cycles,6
d2d_router,bench_beat_to_egress_cycles,9
d2d_router,bench_flits_per_kcycle,1000
d2d_router,bench_idle_end_ns,1899.77
d2d_router,bench_idle_start_ns,1156.02
d2d_router,bench_load_end_ns,1081.58
d2d_router,bench_load_start_ns,372.579
d2d_router,bench_transit_cycles,6
d2d_router,cell_area_um2,22000.5
d2d_router,core_area_um2,76058.8
d2d_router,die_area_um2,77351.5
d2d_router,excepted_endpoints,4416
d2d_router,exceptions,4
d2d_router,hold_slack_ns,0.006558
d2d_router,max_delays_ns,0.709
d2d_router,period_ns,0.709
d2d_router,power_mw,389.071
d2d_router,setup_slack_ns,0.002426
d2d_router,synth_cells,76313
d2d_router,timed_endpoints,138736
d2d_router,wire_length_um,2.3883e+06
d2d_top,bench_ack_return_cycles,6
d2d_top,bench_beat_to_egress_cycles,9
d2d_top,bench_flits_per_kcycle,1000
d2d_top,bench_idle_end_ns,1899.77
d2d_top,bench_idle_start_ns,1156.02
d2d_top,bench_load_end_ns,1081.58
d2d_top,bench_load_start_ns,372.579
d2d_top,bench_transit_cycles,6
d2d_top,cell_area_um2,5788.67
d2d_top,core_area_um2,239803
d2d_top,die_area_um2,241932
d2d_top,excepted_endpoints,2157
d2d_top,exceptions,8
d2d_top,hold_slack_ns,0.005609
d2d_top,max_delays_ns,6.827
d2d_top,period_ns,0.709
d2d_top,power_mw,633.489
d2d_top,setup_slack_ns,0.019644
d2d_top,synth_cells,12585
d2d_top,timed_endpoints,50417
d2d_top,wire_length_um,512782
