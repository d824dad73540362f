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
