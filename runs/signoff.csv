name,figure,value
aoa,bench_replies_per_s,331950
aoa,bench_report_latency_cycles,35
aoa,cell_area_um2,2.79541e+06
aoa,core_area_um2,7.55505e+06
aoa,die_area_um2,7.67709e+06
aoa,excepted_endpoints,11012
aoa,exceptions,12
aoa,hold_slack_ns,0.020714
aoa,max_delays_ns,6.25
aoa,period_ns,6.25
aoa,power_mw,117.341
aoa,setup_slack_ns,0.176932
aoa,synth_cells,124396
aoa,timed_endpoints,108720
aoa,wire_length_um,1.07732e+07
aoa-eco1,bench_replies_per_s,331950
aoa-eco1,bench_report_latency_cycles,35
aoa-eco1,cell_area_um2,2.80176e+06
aoa-eco1,core_area_um2,7.55505e+06
aoa-eco1,die_area_um2,7.67709e+06
aoa-eco1,eco_disturbance,253
aoa-eco1,excepted_endpoints,11036
aoa-eco1,exceptions,12
aoa-eco1,hold_slack_ns,0.02071
aoa-eco1,max_delays_ns,6.25
aoa-eco1,period_ns,6.25
aoa-eco1,power_mw,117.103
aoa-eco1,setup_slack_ns,0.17693
aoa-eco1,synth_cells,124563
aoa-eco1,timed_endpoints,109040
aoa-eco1,wire_length_um,1.0811e+07
aoa-eco2,bench_replies_per_s,331950
aoa-eco2,bench_report_latency_cycles,35
aoa-eco2,cell_area_um2,2.80304e+06
aoa-eco2,core_area_um2,7.55505e+06
aoa-eco2,die_area_um2,7.67709e+06
aoa-eco2,eco_disturbance,106
aoa-eco2,excepted_endpoints,11048
aoa-eco2,exceptions,12
aoa-eco2,hold_slack_ns,0.021361
aoa-eco2,max_delays_ns,6.25
aoa-eco2,period_ns,6.25
aoa-eco2,power_mw,117.244
aoa-eco2,setup_slack_ns,0.172042
aoa-eco2,synth_cells,124636
aoa-eco2,timed_endpoints,109076
aoa-eco2,wire_length_um,1.08406e+07
