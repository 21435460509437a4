# ============================================================================
# post_global_route.tcl -- top antenna repair after global route
# ============================================================================

repair_antennas -iterations 1 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
