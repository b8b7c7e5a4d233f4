# First global route of a tree-stage database, without the stage's repairs, for judging a clock tree on routed
# wire lengths; writes 5_0_grt_first.odb beside 4_cts.odb.
# Usage: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=<work> NUM_CORES=<n> \
#   RUN_SCRIPT=scripts/probes/grt_first.tcl RUN_LOG_NAME_STEM=5_0_grt_first run
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$additional_args
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_first.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
orfs_write_db $::env(RESULTS_DIR)/5_0_grt_first.odb
