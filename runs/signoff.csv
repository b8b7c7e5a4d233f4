name,figure,value
fwdmod,bench_cycles_per_sample,6
fwdmod,cell_area_um2,1.00771e+06
fwdmod,core_area_um2,3.09818e+06
fwdmod,die_area_um2,3.17436e+06
fwdmod,excepted_endpoints,408
fwdmod,exceptions,12
fwdmod,hold_slack_ns,0.044155
fwdmod,max_delays_ns,33.68
fwdmod,period_ns,8.68
fwdmod,power_mw,69.4158
fwdmod,setup_slack_ns,0.292823
fwdmod,synth_cells,55379
fwdmod,timed_endpoints,38858
fwdmod,wire_length_um,3.41087e+06
fwdmod_saturation,bench_cycles_per_sample,6
fwdmod_saturation,cell_area_um2,1.00771e+06
fwdmod_saturation,core_area_um2,3.09818e+06
fwdmod_saturation,die_area_um2,3.17436e+06
fwdmod_saturation,excepted_endpoints,404
fwdmod_saturation,exceptions,12
fwdmod_saturation,hold_slack_ns,0.044159
fwdmod_saturation,max_delays_ns,33.68
fwdmod_saturation,period_ns,8.68
fwdmod_saturation,power_mw,69.4337
fwdmod_saturation,setup_slack_ns,0.292823
fwdmod_saturation,synth_cells,55445
fwdmod_saturation,timed_endpoints,38866
fwdmod_saturation,wire_length_um,3.41567e+06
