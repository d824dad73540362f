name,figure,value
aoa,bench_replies_per_s,331950
aoa,bench_report_latency_cycles,35
aoa,cell_area_um2,2.82262e+06
aoa,core_area_um2,7.55505e+06
aoa,die_area_um2,7.67709e+06
aoa,excepted_endpoints,11304
aoa,exceptions,12
aoa,hold_slack_ns,0.068982
aoa,max_delays_ns,6.25
aoa,period_ns,6.25
aoa,power_mw,117.711
aoa,setup_slack_ns,0.408
aoa,synth_cells,125181
aoa,timed_endpoints,109304
aoa,wire_length_um,1.06449e+07
aoa-eco1,bench_replies_per_s,331950
aoa-eco1,bench_report_latency_cycles,35
aoa-eco1,cell_area_um2,2.82926e+06
aoa-eco1,core_area_um2,7.55505e+06
aoa-eco1,die_area_um2,7.67709e+06
aoa-eco1,eco_disturbance,263
aoa-eco1,excepted_endpoints,11328
aoa-eco1,exceptions,12
aoa-eco1,hold_slack_ns,0.026628
aoa-eco1,max_delays_ns,6.25
aoa-eco1,period_ns,6.25
aoa-eco1,power_mw,117.495
aoa-eco1,setup_slack_ns,0.408005
aoa-eco1,synth_cells,125366
aoa-eco1,timed_endpoints,109624
aoa-eco1,wire_length_um,1.06936e+07
aoa-eco2,bench_replies_per_s,331950
aoa-eco2,bench_report_latency_cycles,35
aoa-eco2,cell_area_um2,2.8312e+06
aoa-eco2,core_area_um2,7.55505e+06
aoa-eco2,die_area_um2,7.67709e+06
aoa-eco2,eco_disturbance,174
aoa-eco2,excepted_endpoints,11340
aoa-eco2,exceptions,12
aoa-eco2,hold_slack_ns,0.026911
aoa-eco2,max_delays_ns,6.25
aoa-eco2,period_ns,6.25
aoa-eco2,power_mw,117.647
aoa-eco2,setup_slack_ns,0.384045
aoa-eco2,synth_cells,125440
aoa-eco2,timed_endpoints,109660
aoa-eco2,wire_length_um,1.07409e+07
