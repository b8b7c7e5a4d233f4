# timing at global route
# the stage's multi-corner estimate is only a guide here; hold at the macro inputs is repaired on the routed
# database with extracted parasitics
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
