name,figure,value
fwdmod,bench_cycles_per_sample,6
fwdmod,cell_area_um2,1.00771e+06
fwdmod,core_area_um2,3.09818e+06
fwdmod,die_area_um2,3.17436e+06
fwdmod,excepted_endpoints,404
fwdmod,exceptions,12
fwdmod,hold_slack_ns,0.044155
fwdmod,max_delays_ns,33.68
fwdmod,period_ns,8.68
fwdmod,power_mw,69.4158
fwdmod,setup_slack_ns,0.292823
fwdmod,synth_cells,55379
fwdmod,timed_endpoints,38858
fwdmod,wire_length_um,3.41087e+06
