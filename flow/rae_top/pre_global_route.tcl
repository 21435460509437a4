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
# at most 500; otherwise timing is repaired after detailed routing.
#
# Antennas: the flow's repair after global route found 1,721 violations,
# inserted 1,385 jumpers and 4,067 diodes, and its incremental route of the
# moved cells had not ended after 20 minutes (run T8). So each input of a
# partition or SRAM, whose run-time view gives it only 0.06 um2 of gate,
# gets a diode beside it before the route (below), the top's hook after
# the route inserts jumpers only, which move no cell, and the diodes still
# needed are left to the flow's repair after detailed routing.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
set ::env(POST_GLOBAL_ROUTE_TCL) flow/rae_top/post_global_route.tcl
set ::rae_antenna_jumpers 0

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
            utl::info FLW 987 "global route overflow $overflow: the flow's repairs and the antenna jumpers follow"
            set ::env(SKIP_INCREMENTAL_REPAIR) 0
            set ::rae_antenna_jumpers 1
        } else {
            utl::warn FLW 988 "global route overflow $overflow ($report): repairs left to after detailed routing"
        }
    }
}

# ----------------------------------------------------------------------------
# Diodes at the macros' inputs
# ----------------------------------------------------------------------------

# One diode on each net into a partition or SRAM input, clock pins aside,
# placed just outside the macro's halo in front of the pin; the legalizer
# puts it on the nearest free site.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set margin [expr {12 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set count  0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[regexp {^(clk|clk0|clk1)$} [[$term getMTerm] getName]]} {
            continue
        }
        lassign [$term getAvgXY] found x y
        if {!$found} {
            utl::error FLW 989 "[$inst getName]/[[$term getMTerm] getName] has no pin shape"
        }
        # out through the nearest edge
        set to_west  [expr {$x - [$box xMin]}]
        set to_east  [expr {[$box xMax] - $x}]
        set to_south [expr {$y - [$box yMin]}]
        set to_north [expr {[$box yMax] - $y}]
        set nearest [lindex [lsort -real [list $to_west $to_east $to_south $to_north]] 0]
        if {$nearest == $to_west} {
            set x [expr {[$box xMin] - $margin}]
        } elseif {$nearest == $to_east} {
            set x [expr {[$box xMax] + $margin}]
        } elseif {$nearest == $to_south} {
            set y [expr {[$box yMin] - $margin}]
        } else {
            set y [expr {[$box yMax] + $margin}]
        }
        set cell [odb::dbInst_create $block $diode "macro_antenna_$count"]
        [$cell findITerm DIODE] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr count
    }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 990 "$count diodes placed at partition and SRAM inputs"
