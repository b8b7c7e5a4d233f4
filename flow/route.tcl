# timing at global route
# no repair here: inside this hook repair_design and repair_timing stop with EST-0104 (inconsistent
# parasitics state), so the routed database is repaired by the ECO stage
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3
