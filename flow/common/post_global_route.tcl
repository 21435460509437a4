# ============================================================================
# post_global_route.tcl -- antenna repair on the global routes
# ============================================================================

# Nets into SRAM and partition pins are repaired with a margin, since
# those pins carry antenna values only in the run-time LEF copies.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Repair after the diodes
# ----------------------------------------------------------------------------

# The diodes land on the longest nets after the flow's own repair. On the
# partition up to 25 of them sat on one net behind an or3_1, which reached
# 1.88 ns of slew at sign-off, so slew and capacitance are repaired again
# with the flow's margins. Timing is repaired again, since the new buffers
# and sizes move hold by a few tens of picoseconds, and the changed nets are
# rerouted.
#
# The diodes leave the estimator with invalid nets, which only a placement
# estimate clears, and repair stops on EST-0104 until then. Should the
# routed estimate still be refused, repair runs on the placement estimate.
estimate_parasitics -placement
estimate_parasitics -global_routing
if {[catch {repair_design_helper} message]} {
    utl::warn FLW 951 "repair on global routes refused ($message), repairing on placement parasitics"
    estimate_parasitics -placement
    repair_design_helper
}
repair_timing_helper

global_route -start_incremental
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_repair.rpt

# ----------------------------------------------------------------------------
# Antennas on the rerouted nets
# ----------------------------------------------------------------------------

repair_antennas -iterations 3 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
