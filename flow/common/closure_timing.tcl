# ============================================================================
# closure_timing.tcl -- timing of the closure's routed database
# ============================================================================

# Run by closure.tcl in a new session once an attempt of the route has
# written STEM_routed.odb. The route session itself stopped on a
# segmentation fault in its first arrival query after the fill (run T18),
# so the figures are read from the saved database here, on each corner's
# extracted parasitics, and the database becomes the stage's result last.
set results $::env(RESULTS_DIR)
set stem    $::env(CLOSURE_STEM)

source flow/common/closure_corners.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/closure_procs.tcl
load_design ${stem}_routed.odb 5_route.sdc

closure_read_spefs [closure_extract_all $results/${stem}_routed.odb $results/${stem}_routed]

# The slacks come first: an arrival query before the constraints were read
# again ended the route session of run T18 on a segmentation fault.
lassign [closure_slacks] setup setup_tns hold hold_tns
note [format "routed %s after closure: func setup %.3f ns (TNS %.2f), hold %.3f ns (TNS %.2f), extracted" \
    $::env(DESIGN_NAME) $setup $setup_tns $hold $hold_tns]
set report $::env(REPORTS_DIR)/${stem}_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
closure_constraints func
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report

set clock_hook flow/$::env(DESIGN_NAME)/closure_clocks.tcl
if {[file exists $clock_hook]} {
    source $clock_hook
    closure_clock_check
}
unset -nocomplain ::env(SIGNOFF_MODE)

file rename -force $results/${stem}_routed.odb $results/$stem.odb
