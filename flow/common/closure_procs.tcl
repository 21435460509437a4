# ============================================================================
# closure_procs.tcl -- procedures shared by the closure sessions
# ============================================================================

proc note {text} {
    utl::info FLW 980 $text
}

# ----------------------------------------------------------------------------
# Constraints and slacks
# ----------------------------------------------------------------------------

# The flow's own view (mode "flow", in which hold is repaired) times the
# partition's arcs 3 points faster than the 5% early derate: flat timing of
# run T18, with every copy of the partition and its extracted parasitics,
# read hold 27 to 34 ps worse than the top's own sign-off on the
# partition's Liberty view, on paths from the partition's dump outputs to
# the SPRT updaters' port registers, whose clock-to-output arcs are about
# 1.5 ns at ff.
#
# Setup in mode func times the partition's setup checks 25% longer. The
# partition's Liberty view carries its checks without the 5% derates of
# the paths inside it: on run T18e the view's setup at u_corr1/rst_n was
# 1.002 ns at ss, while flat timing, with the partition's 2.561 ns of data
# path behind the pin derated late and its 2.002 ns of clock path derated
# early, needed 1.259 ns, and read -0.215 ns where the top's own run read
# +0.042 ns. The other modes keep the constraints as written.
set ::closure_partition_check_derate 1.25
proc closure_constraints {mode} {
    if {$mode eq "flow"} {
        unset -nocomplain ::env(SIGNOFF_MODE)
    } else {
        set ::env(SIGNOFF_MODE) $mode
    }
    set ::clock_tree_built 1
    # A derate on library cells outlives the SDC's own, so every mode
    # starts from none.
    unset_timing_derate
    source $::env(RAE_SDC)
    set_propagated_clock [all_clocks]
    set partitions [get_lib_cells -quiet */rae_corr]
    if {[llength $partitions] && $mode eq "flow"} {
        set_timing_derate -early 0.92 -cell_delay $partitions
    }
    if {[llength $partitions] && $mode eq "func"} {
        set_timing_derate -late $::closure_partition_check_derate -cell_check $partitions
    }
}

proc closure_slacks {} {
    closure_constraints func
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    closure_constraints flow
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    return [list $setup $setup_tns $hold $hold_tns]
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Each corner is extracted from a saved database in a session of its own
# (closure_spef.tcl), so that no closure session extracts into the
# database that it writes.
proc extract_corner {database corner rc spef} {
    set ::env(CLOSURE_SPEF_DB)  $database
    set ::env(CLOSURE_SPEF_RC)  $rc
    set ::env(CLOSURE_SPEF_OUT) $spef
    set log $::env(LOG_DIR)/[file rootname [file tail $spef]].log
    file delete -force $spef
    if {[catch {exec openroad -exit -no_splash -no_init -threads $::env(NUM_CORES) \
                    flow/common/closure_spef.tcl > $log 2>@1} message]} {
        utl::error FLW 981 "extraction of corner $corner failed ($log): $message"
    }
    if {![file exists $spef]} {
        utl::error FLW 982 "extraction of corner $corner wrote no $spef"
    }
}

# ----------------------------------------------------------------------------
# Nets at a cell
# ----------------------------------------------------------------------------

# Nets with a pin on any cell within reach of the cell, and nets whose
# guides pass within reach of it.
proc closure_cell_nets {block inst reach} {
    set nets [dict create]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
        set obox [$other getBBox]
        if {[$obox xMin] > $x1 || [$obox xMax] < $x0 || [$obox yMin] > $y1 || [$obox yMax] < $y0} {
            continue
        }
        if {[[$other getMaster] isBlock]} {
            continue
        }
        foreach term [$other getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
            continue
        }
        foreach guide [$net getGuides] {
            set gbox [$guide getBox]
            if {[$gbox xMin] <= $x1 && [$gbox xMax] >= $x0 && [$gbox yMin] <= $y1 && [$gbox yMax] >= $y0} {
                dict set nets [$net getName] $net
                break
            }
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Nets of a detailed route's violations
# ----------------------------------------------------------------------------

# The signal nets that a router's violation report names (srcs: net:NAME).
# A missing report is warned of and names none.
proc closure_drc_nets {block report} {
    set nets [dict create]
    if {![file exists $report]} {
        utl::warn FLW 946 "closure: no route violation report $report, so no net is routed again for it"
        return $nets
    }
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*srcs:} $line]} {
            continue
        }
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets $name $net
            }
        }
    }
    close $channel
    return $nets
}
