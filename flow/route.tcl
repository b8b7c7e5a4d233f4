# repair at global route
# slew and capacitance alone, on the stage's global-route parasitics; the stock repair's timing part took
# 21 minutes and left its incremental route congested
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# timing at global route
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3
