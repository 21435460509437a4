# ============================================================================
# post_global_route.tcl -- top checks after global route
# ============================================================================

# Antenna repair here inserted 3,100 diodes, and routing them on the
# congested residue ran for over an hour (run T7), so antennas are repaired
# after detailed routing, where the flow repairs and routes them again.
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
