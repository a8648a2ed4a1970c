name,figure,value
nanded_pbuf,bench_line_rate_pct,100
nanded_pbuf,cell_area_um2,31875.5
nanded_pbuf,core_area_um2,105675
nanded_pbuf,die_area_um2,105675
nanded_pbuf,excepted_endpoints,312
nanded_pbuf,exceptions,10
nanded_pbuf,hold_slack_ns,0.007646
nanded_pbuf,max_delays_ns,0.6
nanded_pbuf,period_ns,0.66667
nanded_pbuf,power_mw,181.419
nanded_pbuf,setup_slack_ns,0.000937
nanded_pbuf,synth_cells,148072
nanded_pbuf,timed_endpoints,207484
nanded_pbuf,wire_length_um,2.42993e+06
