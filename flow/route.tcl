# timing at global route, after the stock repair
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3

source [file join [file dirname [info script]] spare_check.tcl]
