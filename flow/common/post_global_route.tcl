# ============================================================================
# post_global_route.tcl -- antenna repair on the global routes
# ============================================================================

# Nets into SRAM and partition pins are repaired with a margin, since
# those pins carry antenna values only in the run-time LEF copies.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
