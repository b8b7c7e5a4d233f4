name,figure,value
fwdmod,bench_cycles_per_sample,6
fwdmod,cell_area_um2,984127
fwdmod,core_area_um2,3.02983e+06
fwdmod,die_area_um2,3.10518e+06
fwdmod,excepted_endpoints,406
fwdmod,exceptions,12
fwdmod,hold_slack_ns,-1.78424
fwdmod,max_delays_ns,33.68
fwdmod,period_ns,8.68
fwdmod,power_mw,68.2659
fwdmod,setup_slack_ns,-4.02886
fwdmod,synth_cells,55379
fwdmod,timed_endpoints,38866
fwdmod,wire_length_um,3.2567e+06
