# Router check of a finished layout

read_db $::env(RESULTS_DIR)/6_final.odb
set ::router_check_report $::env(REPORTS_DIR)/6_router_check.rpt
set ::router_check_count $::env(REPORTS_DIR)/6_router_check.txt
source $::env(ROUTER_CHECK_HOOK)
