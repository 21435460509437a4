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

#
# The router writes its congestion report only where overflow is left. A
# report left by an earlier run in the same folder was read as this
# route's in a trial of run T24's placement, whose route ended with none,
# so the report is removed before each route, and a route that leaves no
# report and reports no overflow itself counts 0.
rename global_route global_route_stock
proc rae_global_route_call {} {
    global_route_stock {*}$::rae_grt_args
}
proc global_route {args} {
    if {"-allow_congestion" ni $args} {
        lappend args -allow_congestion
    }
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    set report_index [lsearch -exact $args -congestion_report_file]
    set report ""
    if {!$incremental && $report_index >= 0} {
        set report [lindex $args [expr {$report_index + 1}]]
        file delete -force $report
    }
    set ::rae_grt_args $args
    tee -variable ::rae_grt_output rae_global_route_call
    if {$report ne ""} {
        set overflow 0
        if {[file exists $report]} {
            set handle [open $report]
            foreach {match value} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
                incr overflow $value
            }
            close $handle
        } elseif {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*0\s} $::rae_grt_output]} {
            utl::error FLW 986 "global route wrote no congestion report $report, and its table shows overflow"
        }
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
# Met5 straps at the SRAM pin rows
# ----------------------------------------------------------------------------
# The SRAMs' signal pins are met4 rows along their south and north edges,
# reached from met5 through via4. A via4 there takes a met5 pad of 1.42 um
# (0.8 um cut, 0.31 um enclosure), 0.18 um wider than the 1.06 um row on
# each side, and the pad keeps 1.6 um, the met5 spacing, from any strap.
# A strap edge nearer a row than 1.8 um thus closes the row's access from
# above; with the straps at 27.2 um this held at banks 1 to 3, where the
# router's shorts of runs T13 to T15c lay. The straps are drawn before
# placement, whose routability estimate reads them: the offset chosen
# clear of every row (19.40 um) moved the placement, whose global route
# overflowed 524 against T15's 166 (run T16). So the offset stays at
# 27.20 um (RAE_MET5_OFFSET in flow/rae_top/floorplan.mk), and such a
# strap's segment over the row's span is taken out here, after placement
# and before global route. The rest of the strap stays joined to the grid
# through its other met4 crossings and feeds from its ends on the die edge.
#
# Over a bank met5 is the only routing layer, so a net that crosses the
# bank on a met5 track and ends at a pin row reaches the row by a jog
# against the layer's direction. Run T17 cut only the straps within 1.8 um
# of a row, and its router left four shorts where such jogs crossed the
# VSS strap 8.1 um inside bank 2's north row (y 1113.6 to 1116.8 um), which
# leaves two met5 tracks between strap and row. Straps whose edge lies
# within 10 um of a row are therefore cut over the row's span and 10 um
# either side: twelve segments on the placement of runs T15 and T17.

# The grid's pins (define_pdn_grid -pins met5) are shapes over each whole
# strap, which the cut above leaves in place: the router of run T17 read
# them as supply metal and left six shorts on the spans of cut straps. A
# pin shape over a cut window is cut with its strap. Returns the number
# of pin shapes cut; a cut strap without one is an error.
proc rae_met5_pin_cut {net met5 wx1 wy1 wx2 wy2} {
    set cut 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set boxes {}
            set hit 0
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lassign $coords bx1 by1 bx2 by2
                if {$layer eq $met5 && $by1 < $wy2 && $by2 > $wy1 && $bx1 < $wx2 && $bx2 > $wx1} {
                    incr hit
                    if {$bx1 < $wx1} {
                        lappend boxes [list $layer $bx1 $by1 $wx1 $by2]
                    }
                    if {$bx2 > $wx2} {
                        lappend boxes [list $layer $wx2 $by1 $bx2 $by2]
                    }
                } else {
                    lappend boxes [list $layer {*}$coords]
                }
            }
            if {!$hit} {
                continue
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            foreach box $boxes {
                set copy [odb::dbBPin_create $bterm]
                odb::dbBox_create $copy {*}$box
                $copy setPlacementStatus $status
            }
            incr cut $hit
        }
    }
    if {!$cut} {
        utl::error FLW 911 "met5 cuts: no pin shape of [$net getName] over the cut window"
    }
    return $cut
}

proc rae_met5_cuts {clearance} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set clear [expr {round($clearance * $units)}]
    set met5  [[ord::get_db_tech] findLayer met5]
    if {$met5 eq "NULL"} {
        utl::error FLW 907 "met5 cuts: no met5 layer"
    }

    # Pin rows: the union of the signal pins along each SRAM edge
    set rows {}
    foreach inst [$block getInsts] {
        if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach side {south north} {
            set x1 {}
            foreach term [$inst getITerms] {
                if {[[$term getMTerm] getSigType] ne "SIGNAL"} {
                    continue
                }
                set pin [$term getBBox]
                if {$side eq "south" && [$pin yMin] - [$box yMin] > $units} {
                    continue
                }
                if {$side eq "north" && [$box yMax] - [$pin yMax] > $units} {
                    continue
                }
                if {$x1 eq ""} {
                    lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x1 y1 x2 y2
                } else {
                    set x1 [expr {min($x1, [$pin xMin])}]
                    set y1 [expr {min($y1, [$pin yMin])}]
                    set x2 [expr {max($x2, [$pin xMax])}]
                    set y2 [expr {max($y2, [$pin yMax])}]
                }
            }
            if {$x1 ne ""} {
                lappend rows [list "[$inst getName] $side" $x1 $y1 $x2 $y2]
            }
        }
    }
    if {![llength $rows]} {
        utl::error FLW 908 "met5 cuts: no SRAM pin row found"
    }

    set cut_count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            # Windows of this net's straps that lie too near a row
            set windows {}
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $met5} {
                    continue
                }
                set sx1 [$sbox xMin]; set sy1 [$sbox yMin]
                set sx2 [$sbox xMax]; set sy2 [$sbox yMax]
                foreach row $rows {
                    lassign $row name rx1 ry1 rx2 ry2
                    if {$sy1 >= $ry2 + $clear || $sy2 <= $ry1 - $clear} {
                        continue
                    }
                    set wx1 [expr {max($sx1, $rx1 - $clear)}]
                    set wx2 [expr {min($sx2, $rx2 + $clear)}]
                    if {$wx1 >= $wx2} {
                        continue
                    }
                    lappend windows [list $sbox $wx1 $sy1 $wx2 $sy2 $name]
                }
            }
            foreach window $windows {
                lassign $window sbox wx1 wy1 wx2 wy2 name
                set sx1 [$sbox xMin]; set sx2 [$sbox xMax]
                set type [$sbox getWireShapeType]
                # vias whose met5 shape lies in the window go with it
                foreach via [$swire getWires] {
                    if {![$via isVia]} {
                        continue
                    }
                    set master [$via getTechVia]
                    if {$master eq "NULL"} {
                        set master [$via getBlockVia]
                    }
                    if {[[$master getTopLayer] getName] ne "met5"} {
                        continue
                    }
                    if {[$via xMax] > $wx1 && [$via xMin] < $wx2 && [$via yMax] > $wy1 && [$via yMin] < $wy2} {
                        odb::dbSBox_destroy $via
                    }
                }
                odb::dbSBox_destroy $sbox
                if {$wx1 > $sx1} {
                    odb::dbSBox_create $swire $met5 $sx1 $wy1 $wx1 $wy2 $type
                }
                if {$sx2 > $wx2} {
                    odb::dbSBox_create $swire $met5 $wx2 $wy1 $sx2 $wy2 $type
                }
                set pin_cuts [rae_met5_pin_cut $net $met5 $wx1 $wy1 $wx2 $wy2]
                utl::info FLW 909 [format "met5 %s strap y %.2f to %.2f cut from x %.2f to %.2f at %s pin row, %d pin shapes cut" \
                    [$net getName] [expr {double($wy1) / $units}] [expr {double($wy2) / $units}] \
                    [expr {double($wx1) / $units}] [expr {double($wx2) / $units}] $name $pin_cuts]
                incr cut_count
            }
        }
    }
    utl::info FLW 910 "met5 cuts: $cut_count strap segments taken out near [llength $rows] SRAM pin rows"
    return $cut_count
}

rae_met5_cuts 10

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
