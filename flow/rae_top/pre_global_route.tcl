# ============================================================================
# pre_global_route.tcl -- top routing resources for global route
# ============================================================================

# The partition's derating (0.60 and 0.45 on met1 and met2) left the top's
# global route with 24,000 and 18,000 overflow on those layers in strips of
# logic at about a third of the die's area, and pushed nets over the banks
# (run T2 probe). The top's cells are less dense than the partition's, so
# its lower layers keep more of their tracks.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
# A global-route cell is 6.9 um, which holds 7 met4 and 2 met5 tracks, and
# the router rounds each derated capacity down: 0.10 cost met4 one track in
# seven and met5 one in two, where the met5 straps take their share as well
# (met5 lost 38.7% of its resources, run T8 global route). The two upper
# layers carry few pins, so they keep every track.
set_global_routing_layer_adjustment met4 0.00
set_global_routing_layer_adjustment met5 0.00

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Diodes on the long nets into the partitions and banks load their drivers.
# At a slew margin of 30% such a net on the partition reached 1.88 ns at
# sign-off (run C4), so the top's repairs after global route keep 50%.
set ::env(SLEW_MARGIN) 50

# Run T7 ended its global route at 2,586 overflow, mostly where met5 was
# closed over the partitions and banks (see floorplan.tcl); the residue,
# if any, is left to the detailed router, whose result the DRC checks
# judge. The command clears the setting at every call, and the flow's
# incremental routes don't give it, so each call here adds it.
#
# Every incremental global route after a repair ran its congestion
# iterations again on a residue of 2,586 and took 15 to 20 minutes, and
# antenna repair on it ran for over an hour (run T7). With met5 open over
# the macros the whole global route took 4 minutes and left 218 overflow,
# 97 summed over the cells of its congestion report (run T8). So the
# flow's repairs at this stage and the antenna repair run when that sum is
# at most 500; otherwise the top's own hook only checks, and timing and
# antennas are repaired after detailed routing.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
set ::env(POST_GLOBAL_ROUTE_TCL) flow/rae_top/post_global_route.tcl

rename global_route global_route_stock
proc global_route {args} {
    if {"-allow_congestion" ni $args} {
        lappend args -allow_congestion
    }
    global_route_stock {*}$args
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    set report_index [lsearch -exact $args -congestion_report_file]
    if {!$incremental && $report_index >= 0} {
        set report [lindex $args [expr {$report_index + 1}]]
        if {![file exists $report]} {
            utl::error FLW 986 "global route wrote no congestion report $report"
        }
        set handle [open $report]
        set overflow 0
        foreach {match value} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
            incr overflow $value
        }
        close $handle
        if {$overflow <= 500} {
            utl::info FLW 987 "global route overflow $overflow: the flow's repairs and antenna repair follow"
            set ::env(SKIP_INCREMENTAL_REPAIR) 0
            set ::env(POST_GLOBAL_ROUTE_TCL) flow/common/post_global_route.tcl
        } else {
            utl::warn FLW 988 "global route overflow $overflow ($report): repairs left to after detailed routing"
        }
    }
}
