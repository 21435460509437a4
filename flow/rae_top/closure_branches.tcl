# ============================================================================
# closure_branches.tcl -- own branches for late partition inputs in the top's
# closure stage
# ============================================================================

# Sourced by flow/common/closure.tcl after closure_clocks.tcl, with the
# routed top's extracted parasitics read. A partition input that misses
# setup in mode func (the partition's checks derated as closure_procs.tcl
# sets them) is driven by a branch of its own: a chain of repeaters from an
# earlier net of the same driver chain, laid along an L from that net's
# driver to the input pins, with one repeater a segment.
#
# On run T18e the core reset reached u_corr1/rst_n and u_corr3/rst_n at
# the end of its fanout tree: 15 cells and 7.1 ns from the synchronizer,
# across the die four times (x from 1,797 to 1,988, 1,072, 1,814, 680,
# 1,039 and 1,796 um), and flat timing read -0.215 ns at the lane clock
# gates behind them. The setup repair could neither size (every cell was
# a buf_16 already) nor buffer them (RSZ-0075 on each driver, with no
# estimate of the routed nets). The output of the tree's inverter lay at
# 10.79 ns, 2 mm from the two pins.
#
# Only repeaters are passed through going up the chain, so the branch
# keeps the pins' polarity; the chain ends at the output of the first cell
# that is no repeater (the tree's inverter). The antenna diodes that sit
# at a moved pin move with it.

set ::branch_segment_um 450.0
# Estimated delay of one buf_16 stage with its segment at ss: the T18e
# reset tree's buf_16 stages took 0.24 to 0.91 ns for 30 to 1,300 um.
set ::branch_stage_ns   0.35
# A branch is made only where it is expected to gain this much.
set ::branch_gain_ns    0.50
set ::branch_master     sky130_fd_sc_hd__buf_16

proc branch_is_repeater {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc branch_is_partition {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] && ![string match sky130_sram_* [$master getName]]}]
}

proc branch_arrival {term} {
    set pin [closure_sta_pin $term]
    set late 0.0
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && $value > $late} {
            set late $value
        }
    }
    return $late
}

# {net name -> {{term slack} ...}} for every partition input that misses
# setup in mode func.
proc closure_branch_plan {} {
    set block [ord::get_db_block]
    closure_constraints func
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![branch_is_partition $inst]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            set slack [get_property [closure_sta_pin $term] slack_max]
            if {![string is double -strict $slack] || $slack >= 0} {
                continue
            }
            utl::info FLW 959 [format "partition input %s misses setup by %.3f ns on net %s" \
                                   [closure_pin_name $term] $slack [$net getName]]
            dict lappend groups [$net getName] [list $term $slack]
        }
    }
    closure_constraints flow
    return $groups
}

# The chain's nets from the pins' own net up through repeaters: {net
# driver arrival x y} each, in microns and ns.
proc branch_candidates {net} {
    set rows {}
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [clock_driver $net]
        if {$driver eq ""} {
            break
        }
        lassign [clock_xy $driver] x y
        lappend rows [list $net $driver [branch_arrival $driver] $x $y]
        set inst [$driver getInst]
        if {![branch_is_repeater $inst]} {
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $rows
}

# A new repeater driving a new net, named with the first free index.
proc branch_repeater {input_net x y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    lassign [clock_buffer [[ord::get_db] findMaster $::branch_master] inbranch] buffer output
    lassign [closure_outside_macros $block [expr {$x * $units}] [expr {$y * $units}]] px py
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {int($px)}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    return [list $buffer $output]
}

# Builds each group's branch; returns the names of the nets to route again.
proc closure_branch_repair {groups} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set changed [dict create]
    dict for {name rows} $groups {
        set net [$block findNet $name]
        set terms [lmap row $rows {lindex $row 0}]
        set now 0.0
        set cx 0.0
        set cy 0.0
        foreach term $terms {
            set now [expr {max($now, [branch_arrival $term])}]
            lassign [clock_xy $term] x y
            set cx [expr {$cx + $x / [llength $terms]}]
            set cy [expr {$cy + $y / [llength $terms]}]
        }
        # The last repeater stands 10 um on the near side of the pins.
        set best ""
        foreach row [branch_candidates $net] {
            lassign $row source driver arrival dx dy
            set tx [expr {$cx + ($dx < $cx ? -10.0 : 10.0)}]
            set distance [expr {abs($tx - $dx) + abs($cy - $dy)}]
            set segments [expr {max(1, int(ceil($distance / $::branch_segment_um)))}]
            set expected [expr {$arrival + $::branch_stage_ns * ($segments + 1)}]
            if {$best eq "" || $expected < [lindex $best 0]} {
                set best [list $expected $source $driver $dx $dy $tx $distance $segments $arrival]
            }
        }
        if {$best eq ""} {
            utl::warn FLW 960 "partition inputs on $name: no driver chain found, no branch made"
            continue
        }
        lassign $best expected source driver dx dy tx distance segments arrival
        if {$expected > $now - $::branch_gain_ns} {
            utl::info FLW 959 [format "partition inputs on %s: at %.3f ns, a branch from %s would reach them at about %.3f ns: none made" \
                                   $name $now [$source getName] $expected]
            continue
        }
        # Repeaters along an L, across first and then along the pins' edge.
        set legs [expr {abs($tx - $dx) + abs($cy - $dy)}]
        set input $source
        set made {}
        for {set step 0} {$step <= $segments} {incr step} {
            set along [expr {$legs * $step / double($segments)}]
            if {$along <= abs($tx - $dx)} {
                set x [expr {$dx + ($tx > $dx ? $along : -$along)}]
                set y $dy
            } else {
                set x $tx
                set rest [expr {$along - abs($tx - $dx)}]
                set y [expr {$dy + ($cy > $dy ? $rest : -$rest)}]
            }
            lassign [branch_repeater $input $x $y] buffer output
            lappend made [$buffer getName]
            dict set changed [$input getName] 1
            dict set changed [$output getName] 1
            set input $output
        }
        # The pins, and the antenna diodes within 20 um of them, move to
        # the branch's last net.
        set reach [expr {20.0 * $units}]
        set moved_diodes 0
        foreach term $terms {
            lassign [$term getAvgXY] found px py
            $term disconnect
            $term connect $input
            if {!$found} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {![string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]} {
                    continue
                }
                lassign [$other getAvgXY] ok ox oy
                if {!$ok || abs($ox - $px) > $reach || abs($oy - $py) > $reach} {
                    continue
                }
                $other disconnect
                $other connect $input
                incr moved_diodes
            }
        }
        dict set changed $name 1
        utl::info FLW 959 [format "partition inputs %s: at %.3f ns on %s, now on a branch from %s (%.3f ns, %.0f um away), %d repeaters (%s), expected at about %.3f ns; %d diodes moved with them" \
                               [join [lmap term $terms {closure_pin_name $term}] {, }] $now $name [$source getName] \
                               $arrival $distance [llength $made] [join $made {, }] $expected $moved_diodes]
    }
    global_connect
    return [dict keys $changed]
}
