# ============================================================================
# post_detail_route.tcl -- timing closure on the routed top
# ============================================================================

# Sourced after detailed routing. Timing is judged on the global routes'
# parasitics, which the detailed routes follow. Where setup misses in mode
# func or hold misses in the flow's own view, the misses are repaired by
# sizing and buffering, the cells are legalized, and every net of a changed
# or new cell loses its wires and is routed again. Setup is judged with the
# scan ports held (mode func), since the flow's view times paths from
# scan_en into the partitions that exist in neither sign-off mode; hold is
# judged in the flow's view, which holds the shift paths of both modes.
#
# Extraction is not used here: in run T8 it showed hold misses that the
# estimates don't (up to 1.08 ns, which the sign-off run did not confirm),
# but it drops the detailed router's patches, and sign-off then found 2,891
# met3 minimum-area violations in the written database. A repair that stops on an error leaves the routed
# top as it was, with a warning.

set block [ord::get_db_block]

proc closure_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

proc closure_constraints {mode} {
    if {$mode eq "flow"} {
        unset -nocomplain ::env(SIGNOFF_MODE)
    } else {
        set ::env(SIGNOFF_MODE) $mode
    }
    set ::clock_tree_built 1
    source $::env(RAE_SDC)
    set_propagated_clock [all_clocks]
}

proc closure_parasitics {} {
    grt::set_allow_congestion 1
    if {[catch {estimate_parasitics -global_routing} message]} {
        utl::warn FLW 997 "closure on placement parasitics: $message"
        estimate_parasitics -placement
    }
}

proc closure_slacks {} {
    closure_constraints func
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    closure_constraints flow
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    return [list $setup $hold]
}

set before [closure_snapshot]
closure_parasitics
lassign [closure_slacks] setup_func hold_flow
utl::info FLW 991 [format "routed top before closure: func setup %.3f ns, hold %.3f ns (estimated)" \
    $setup_func $hold_flow]

# Run T14's closure crashed in the incremental router's pin access during
# its setup repair (signal 11 in FlexPA), after 48 minutes of detailed
# routing and before the routed database was written. The repair is left
# out until it is moved to a stage of its own on the saved database, and
# the routed top's misses go to sign-off as they are.
set closure_repair 0
if {$setup_func >= 0 && $hold_flow >= 0} {
    utl::info FLW 992 "routed top meets setup and hold: no closure repair"
} elseif {!$closure_repair} {
    utl::warn FLW 979 "closure repair left out: setup and hold misses stay for sign-off"
} else {
    # The router follows every netlist change from here; the residue of the
    # congestion, if any, is left to the detailed router as in the route.
    global_route -start_incremental
    set failed [catch {
        if {$setup_func < 0} {
            closure_constraints func
            repair_timing_helper -setup
        }
        closure_constraints flow
        repair_timing_helper -hold
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
        detailed_placement
        check_placement -verbose
        global_connect
    } message]
    if {$failed} {
        utl::warn FLW 996 "closure repair stopped: $message"
    }

    # Nets of every resized, moved or new cell are routed again.
    set after   [closure_snapshot]
    set touched [dict create]
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    global_route -end_incremental -allow_congestion
    if {[dict size $touched]} {
        dict for {name net} $touched {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        utl::info FLW 993 "closure: [dict size $touched] nets of changed cells routed again"
        detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_closure.rpt \
            -output_maze $::env(RESULTS_DIR)/maze_closure.log -verbose 1
        closure_parasitics
        lassign [closure_slacks] setup_func hold_flow
        utl::info FLW 994 [format "routed top after closure: func setup %.3f ns, hold %.3f ns (estimated)" \
            $setup_func $hold_flow]
    }
}
unset -nocomplain ::env(SIGNOFF_MODE)

# ----------------------------------------------------------------------------
# Router shorts
# ----------------------------------------------------------------------------

# Run T13's router stopped with 26 violations, among them six shorts on met5
# between signal nets and the grid's straps, and sign-off then timed a
# nor2_4 at 3.5 ns behind one of them. The signal nets of every short the
# router reports lose their wires and are routed again, in up to two rounds.
proc shorted_nets {report} {
    set nets [dict create]
    if {![file exists $report]} {
        return $nets
    }
    set file [open $report]
    set short 0
    while {[gets $file line] >= 0} {
        if {[regexp {violation type: (\S+)} $line -> type]} {
            set short [expr {$type eq "Short"}]
        } elseif {$short && [regexp {srcs:} $line]} {
            foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
                set net [[ord::get_db_block] findNet $name]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets $name $net
                }
            }
        }
    }
    close $file
    return $nets
}

set report $::env(REPORTS_DIR)/5_route_drc_closure.rpt
if {![file exists $report]} {
    set report $::env(REPORTS_DIR)/5_route_drc.rpt
}
for {set round 1} {$round <= 2} {incr round} {
    set shorted [shorted_nets $report]
    utl::info FLW 999 "router shorts, round $round: [dict size $shorted] signal nets"
    if {![dict size $shorted]} {
        break
    }
    dict for {name net} $shorted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set report $::env(REPORTS_DIR)/5_route_drc_shorts_$round.rpt
    detailed_route -output_drc $report -verbose 1
}
