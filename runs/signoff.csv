name,figure,value
nanded_pbuf,bench_line_rate_pct,100
nanded_pbuf,cell_area_um2,33474.1
nanded_pbuf,core_area_um2,105675
nanded_pbuf,die_area_um2,105675
nanded_pbuf,excepted_endpoints,312
nanded_pbuf,exceptions,10
nanded_pbuf,hold_slack_ns,0.003582
nanded_pbuf,max_delays_ns,0.6
nanded_pbuf,period_ns,0.66667
nanded_pbuf,power_mw,206.689
nanded_pbuf,setup_slack_ns,0.007982
nanded_pbuf,synth_cells,155532
nanded_pbuf,timed_endpoints,216390
nanded_pbuf,wire_length_um,2.53927e+06
