# ============================================================================
# post_cts.tcl -- port budgets on the built tree, then timing repair
# ============================================================================

# Level's own tree adjustments
set tree_script flow/$::env(DESIGN_NAME)/clock_tree.tcl
if {[file exists $tree_script]} {
    source $tree_script
}

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before the tree's timing is repaired.
set ::clock_tree_built 1
source $::env(RAE_SDC)
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
