# ============================================================================
# closure.tcl -- timing closure on the saved routed database
# ============================================================================

# The closure stage reads the route stage's database (5_3_fillcell.odb,
# routed and filled), times it on its extracted parasitics, and where setup
# misses in mode func or hold misses in the flow's own view, repairs the
# misses by sizing and buffering as an engineering change:
#
#   fillers out, incremental global route started from the saved guides,
#   repair_timing, legalization of the new and resized cells only (every
#   other cell LOCKED), wires of every net whose pins changed destroyed,
#   incremental global route ended, and the detailed route, fillers and
#   supplies in a new session for each attempt (closure_route.tcl).
#   Antenna diodes join the change before the timing repair, and buffers
#   where diodes cannot serve or a long net misses the slew limit
#   (closure_buffers.tcl). A net whose global route crossed a partition is
#   routed again within its pins' box (closure_guides.tcl), and a net with
#   a violation in the input's route is routed again.
#
# A level may add its own clock step (flow/LEVEL/closure_clocks.tcl), whose
# moves come before the timing repair, and its own branches for partition
# inputs that miss setup (flow/LEVEL/closure_branches.tcl), which follow
# the clock moves. Setup is judged with the scan ports
# held (mode func), since the flow's
# view times paths from scan_en into the partitions that exist in neither
# sign-off mode; hold is judged in the flow's view, which holds the shift
# paths of both modes. Each corner's parasitics are extracted in a session
# of its own (closure_spef.tcl) and read here by corner, so this session
# never extracts into the database that it writes.
#
# The stage's result is 5_4_closure.odb (5_5_closure.odb and
# 5_6_closure.odb in later rounds), copied to 5_route.odb for the
# finishing stage; a level that meets both is written unchanged. The
# flow's run target hides the session's exit status, so the result is
# removed first and written last: a session that stops leaves none.

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Later rounds (CLOSURE_STEM 5_5_closure, 5_6_closure) start from the
# round before. A round with CLOSURE_CLOCKS 0 repairs timing only: the
# first round's clock branches had wire-load models in its hold repair,
# and run T18 read -0.62 ns of hold on shift paths once they were routed
# and extracted.
set stem   [expr {[info exists ::env(CLOSURE_STEM)] ? $::env(CLOSURE_STEM) : "5_4_closure"}]
set input  [expr {[info exists ::env(CLOSURE_INPUT)] ? $::env(CLOSURE_INPUT) : "5_3_fillcell.odb"}]
set clocks [expr {[info exists ::env(CLOSURE_CLOCKS)] ? $::env(CLOSURE_CLOCKS) : $stem eq "5_4_closure"}]
set ::env(CLOSURE_STEM) $stem
file delete -force $results/$stem.odb

source flow/common/closure_corners.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input 5_route.sdc
set block [ord::get_db_block]

# The flow's own cells to leave out, as its stages set them: the first
# closure of run T15 sized a buffer up to a probe cell, whose met5 shape
# stopped the final report's supply check (PSM-0069).
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc finish_closure {} {
    file copy -force $::env(RESULTS_DIR)/$::stem.odb $::env(RESULTS_DIR)/5_route.odb
    exit
}

source flow/common/closure_procs.tcl
source flow/common/closure_buffers.tcl
source flow/common/closure_guides.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spefs [closure_extract_all $results/$input $results/$stem]

proc read_extracted {} {
    closure_read_spefs $::spefs
}
read_extracted

lassign [closure_slacks] setup setup_tns hold hold_tns
note [format "routed %s before closure: func setup %.3f ns (TNS %.2f), hold %.3f ns (TNS %.2f), extracted" \
    $::env(DESIGN_NAME) $setup $setup_tns $hold $hold_tns]

# CLOSURE_TRIAL_HOLD_MARGIN is a trial setting only: it forces a hold
# repair with a larger margin, so that the change path can be tried on a
# level that meets timing. The make targets never set it.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set trial [expr {[info exists ::env(CLOSURE_TRIAL_HOLD_MARGIN)] && $::env(CLOSURE_TRIAL_HOLD_MARGIN) ne ""}]
if {$trial} {
    set hold_margin $::env(CLOSURE_TRIAL_HOLD_MARGIN)
    utl::warn FLW 983 "trial: hold repaired with a margin of $hold_margin ns"
}
# A level's own clock step (flow/LEVEL/closure_clocks.tcl), if it has one,
# counts the registers whose clocks it would move.
set clock_hook flow/$::env(DESIGN_NAME)/closure_clocks.tcl
set clock_moves 0
set clock_slew_plan {}
set clock_skew_plan {}
if {[file exists $clock_hook]} {
    source $clock_hook
    set clock_moves [closure_clock_check]
    if {[llength [info procs closure_clock_slew_plan]]} {
        set clock_slew_plan [closure_clock_slew_plan]
    }
    if {$clocks && [llength [info procs closure_clock_skew_plan]]} {
        set clock_skew_plan [closure_clock_skew_plan]
    }
    if {!$clocks} {
        set clock_moves 0
        set clock_slew_plan {}
    }
}
# A level's own branches for late partition inputs
# (flow/LEVEL/closure_branches.tcl), if it has one: the inputs that miss
# setup in mode func, by net.
set branch_hook flow/$::env(DESIGN_NAME)/closure_branches.tcl
set branch_plan [dict create]
if {[file exists $branch_hook]} {
    source $branch_hook
    set branch_plan [closure_branch_plan]
}
# The routed wires' antenna misses, by net and gate, for the buffers below.
# Supply pins that an earlier round left open on its marked buffers.
set joined [closure_connect_marked_supplies $block]
if {$joined} {
    note "supply pins joined on $joined dont_touch cells"
}

set antenna_report $reports/${stem}_antenna.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
# Nets whose global route crosses a partition (closure_guides.tcl).
set crossing [closure_crossing_nets $block]
if {[dict size $crossing]} {
    note "nets whose guides cross a partition: [join [dict keys $crossing] {, }]"
}

# Nets that the input's detailed route left with a violation are routed
# again: run T18's third round (the buffers' first) ended its router at 61
# violations, which a later round would otherwise keep.
set drc_input [expr {$input eq "5_3_fillcell.odb" ? "5_route_drc.rpt" : "[file rootname $input]_drc.rpt"}]
set drc_nets [closure_drc_nets $block $reports/$drc_input]
if {[dict size $drc_nets]} {
    note "nets with a violation in $drc_input: [dict size $drc_nets]"
}
# Setup is repaired below the flow's setup margin, not only below zero:
# run T18f's ninth round read +0.008 ns after its route, and sign-off,
# extracting the same layout again, read -0.012 ns on the same path.
set setup_short [expr {$setup < $::env(SETUP_SLACK_MARGIN)}]
if {!$setup_short && $hold >= 0 && !$clock_moves && ![llength $clock_slew_plan] && ![llength $clock_skew_plan]
    && ![dict size $branch_plan] && !$antenna_nets
    && ![dict size $crossing] && ![dict size $drc_nets] && !$joined && !$trial} {
    note "setup, hold and antennas met: the routed database is kept"
    file copy -force $results/$input $results/$stem.odb
    finish_closure
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers

# Every remaining cell by its name, with its master and place. A handle
# would not serve: a cell that the repairs make can take the handle of
# one that they removed, and in run T21's second round at commit 54f6795
# eight new hold buffers took those of removed hold buffers of the same
# master, were locked as unchanged where the repair had put them, off the
# site grid, and stopped the round in check_placement (DPL-0033).
set frozen [dict create]
foreach inst [$block getInsts] {
    dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Every net's guides as the input's route left them (see below, after the
# incremental global route).
set input_guides [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set saved {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                           [$box xMax] [$box yMax] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $saved]} {
        set pins [dict create]
        foreach term [$net getITerms] {
            dict set pins "[[$term getInst] getName]/[[$term getMTerm] getName]" 1
        }
        dict set input_guides [$net getName] [list $saved $pins]
    }
}

# The level's routing layers and resources, as its global route used them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The repair works on the extracted parasitics as read: an estimate of the
# global routes on top of them stopped the setup repair with EST-0104
# (inconsistent parasitics state) in run T15. Should the repair stop on
# its parasitics all the same, it is repeated on placement estimates
# (below).
global_route -start_incremental -allow_congestion

# After such a repeat the extracted parasitics are read again, so that the
# repairs that follow judge the routed nets as extracted: in run T18f's
# tenth round the hold repair after a repeated setup repair read hold on
# the global routes' estimate (-0.330 ns on 45 endpoints, against +0.050
# ns extracted) and added 25 hold buffers.
#
# The repeat runs on placement estimates: the global routes' estimate
# stopped the same way, with RSZ-0074 (a net whose incremental global
# route reaches only some of its pins), in run T19's second round, where
# the repeated design repair ended the round. A probe on T19's first-round
# database, whose design repair had stopped on the extracted parasitics,
# ran it to the end on placement estimates.
proc closure_repair {args} {
    if {[catch {repair_timing {*}$args} message]} {
        utl::warn FLW 993 "repair_timing $args on extracted parasitics stopped ($message): repeated on placement estimates"
        estimate_parasitics -placement
        repair_timing {*}$args
        read_extracted
    }
}

# Antenna diodes
# Run T17c's sign-off found 690 nets over the antenna rule, spread over
# the logic's own registers, where the route stage's jumpers had left
# them. Each such net gets diodes at its gates from its routed wires, with
# every placed cell LOCKED so that no other cell moves (2,405 diodes on
# T17's route), and is routed again with the timing change. A diode's
# neighbours keep their wires: in a trial on T17's routed top the router
# connected those diodes after one pin-access round, as the closure's own
# route needs.
set diode_nets [closure_diode_nets $block]
if {$antenna_nets} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set diodes [repair_antennas -ratio_margin 0]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    note "antenna repair: $antenna_nets nets over the rule, $diodes diodes"
}

# Buffers where the diodes cannot serve: on met5, and on nets that had
# diodes before this round (closure_buffers.tcl).
if {$antenna_nets} {
    set antenna_buffers [closure_antenna_buffers $block $antenna_report $diode_nets]
    note "antenna buffers: [llength $antenna_buffers]"
}

# Clock moves come first, so that the timing repair sees them. The level's
# clock slew repair changes arrivals, so its port registers are surveyed
# again after it.
set clock_nets {}
if {[llength $clock_skew_plan]} {
    set clock_nets [closure_clock_skew_repair $clock_skew_plan]
}
if {[llength $clock_slew_plan]} {
    lappend clock_nets {*}[closure_clock_slew_repair $clock_slew_plan]
    set clock_moves [closure_clock_check]
}
if {$clock_moves} {
    lappend clock_nets {*}[closure_clock_repair]
}
# Branches for late partition inputs come after the clock moves, whose
# arrivals they read, and before the timing repair.
if {[dict size $branch_plan]} {
    lappend clock_nets {*}[closure_branch_repair $branch_plan]
}

# Long nets over the slew limit on the extracted parasitics get a buffer
# halfway first (closure_buffers.tcl), since repair_design judges them by
# their Steiner length.
closure_constraints func
set slew_buffers [closure_slew_buffers $block 300]
note "slew buffers: [llength $slew_buffers]"

# Slew and capacitance on the extracted parasitics come first. Run T15c's
# sign-off read 85 pins over the slew limit at ss (worst 5.8 ns, on a
# repeater chain of the global route's repair) that the global route's
# estimate had not shown.
# Nets at a dont_touch cell (the closure's antenna and slew buffers) are
# held, since repair_design stops on them (RSZ-3006): in run T21's third
# round at commit e0eab0f it stopped at res_req_bin[14], and its repeat
# on placement estimates left u_sched.lane_gen[8] at 146.7 fF and 1.89 ns
# at ss in the sign-off run, against 115.4 fF and 1.5 ns.
closure_constraints func
set held_nets {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
}
note "nets at dont_touch cells held through repair_design: [llength $held_nets]"
if {[catch {repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)} message]} {
    utl::warn FLW 905 "repair_design on extracted parasitics stopped ($message): repeated on placement estimates"
    estimate_parasitics -placement
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    read_extracted
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

if {$setup_short} {
    closure_constraints func
    # No gate cloning: the clone that the repair made in run T18c's third
    # trial round (clone5915, a clkbuf_16) was left on a tap cell by the
    # legalizer, with no displacement, and the placement check stopped the
    # round twice (DPL-0033).
    set old_nets [dict create]
    foreach net [$block getNets] {
        dict set old_nets $net 1
    }
    closure_repair -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -skip_gate_cloning
    # The nets that the setup repair made have no extracted parasitics, so
    # its buffers on them were sized on their pins alone: run T18d's
    # `split' drove 164.6 fF and run T18f's eleventh round's split5969
    # 129.7 fF, against 81.5 fF, each with 2.4 to 3 ns of slew on a reset
    # tree. Those nets are estimated from placement and repaired for slew
    # and capacitance, every older net held do-not-touch; the extracted
    # parasitics are then read again for the older nets.
    set new_nets {}
    set held {}
    foreach net [$block getNets] {
        if {[dict exists $old_nets $net]} {
            if {![$net isSpecial] && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend held $net
            }
        } else {
            lappend new_nets $net
        }
    }
    if {[llength $new_nets]} {
        estimate_parasitics -placement
        if {[catch {repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)} message]} {
            utl::warn FLW 999 "repair_design on the setup repair's [llength $new_nets] new nets stopped ($message)"
        }
        note "nets made by the setup repair, repaired for slew and capacitance on placement estimates: [llength $new_nets]"
    }
    foreach net $held {
        $net setDoNotTouch 0
    }
    if {[llength $new_nets]} {
        read_extracted
    }
}
closure_constraints flow
closure_repair -hold -hold_margin $hold_margin

# New and resized cells are legalized; the others stay where they are.
set changed {}
foreach inst [$block getInsts] {
    if {![dict exists $frozen [$inst getName]]} {
        lappend changed $inst
    } elseif {[lindex [dict get $frozen [$inst getName]] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        $inst setPlacementStatus LOCKED
    }
}
# Tie cells stay movable: the legalizer keeps a movable cell's padding
# only, and run T19's first round stopped in check_placement (DPL-0033,
# padding) at the tie cell u_wmap1.u_macro_65, beside which a new cell had
# been legalized. A tie cell that moves has its nets routed again below.
note "cells new or resized: [llength $changed]"
# Every changed cell is movable for the legalizer: in run T18c's third
# trial round the setup repair's clone (clone5915) stayed on a tap cell
# with no displacement at all.
foreach inst $changed {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        utl::info FLW 994 "closure: [$inst getName] was [$inst getPlacementStatus], made movable for the legalizer"
        $inst setPlacementStatus PLACED
    }
}
if {[llength $changed]} {
    detailed_placement
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $frozen [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
# Where the legalizer left a changed cell on a locked one, the unchanged
# cells within 10 um of each changed cell are freed and the legalizer runs
# again: run T18c's third trial round stopped in check_placement (DPL-0033)
# with a clock buffer that the setup repair had sized up to clkbuf_16 left
# on a tap cell and a hold buffer. A freed cell that moves is routed again
# below, as a moved cell.
if {[catch {check_placement -verbose} message]} {
    set units [$block getDbUnitsPerMicron]
    set reach [expr {10 * $units}]
    set size  [expr {20 * $units}]
    set cells [dict create]
    foreach other [$block getInsts] {
        if {[dict exists $frozen [$other getName]] && [$other getPlacementStatus] eq "PLACED"} {
            set obox [$other getBBox]
            dict lappend cells "[expr {[$obox xMin] / $size}],[expr {[$obox yMin] / $size}]" $other
        }
    }
    set freed [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        set bx [expr {[$box xMin] / $size}]
        set by [expr {[$box yMin] / $size}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
                if {![dict exists $cells $key]} {
                    continue
                }
                foreach other [dict get $cells $key] {
                    set obox [$other getBBox]
                    if {[$obox xMin] > [$box xMax] + $reach || [$obox xMax] < [$box xMin] - $reach ||
                        [$obox yMin] > [$box yMax] + $reach || [$obox yMax] < [$box yMin] - $reach} {
                        continue
                    }
                    dict set freed $other 1
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen [$inst getName]]
            && ![dict exists $freed $inst] && [lindex [dict get $frozen [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    utl::warn FLW 923 "closure: placement check failed ($message); [dict size $freed] cells within 10 um of the change freed and legalized again"
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $frozen [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    if {[catch {check_placement -verbose} message]} {
        write_db $results/${stem}_placement_failed.odb
        error "closure: $message; database written as ${stem}_placement_failed.odb"
    }
}

# Nets of every new, resized or moved cell lose their wires.
set touched [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]] && [dict get $frozen [$inst getName]] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $clock_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
dict for {name net} [dict merge $crossing $drc_nets] {
    dict set touched $name $net
}

# The nets of cells beside a new, resized or moved cell keep their wires.
# Run T15's first closure route stopped with DRT-1231 on the reset pin of a
# resized flip-flop, whose access the old wires of its neighbours' nets
# blocked, and every later round routed the nets of every cell within 5 um
# of a change again. In run T21's first round those were 4,439 of the 5,826
# nets routed again, among them six of the seven nets whose met5 shorts over
# bank u_bank2 held its router at 133 violations from its 12th iteration:
# their pins had not changed, and the six met5 tracks between two straps
# over the bank, where met5 is the only routing layer, could not take them
# back. A pin that the router names with DRT-1231 has the nets at its cell
# and within 5 um of it routed again in the next attempt
# (closure_route.tcl).
set units [$block getDbUnitsPerMicron]

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note "nets routed again: [dict size $touched]"

global_route -end_incremental -allow_congestion

# A net routed again whose every pin, new antenna diodes aside, was on it
# in the input, on a cell that kept its master and place, keeps the guides
# of the input's route, and each new diode gets guides from it to the
# net's nearest cell: one global-route cell wide along the diode's row on
# met1 and the cell's column on met2, as the global router writes them. A
# box over several cells on both layers, tried first, stopped the next
# round's timing repair with GRT-0703 (a route that reaches no pin
# position) in run T21's third round. The incremental global route
# counts seven met5 tracks between two straps over a bank, where the
# straps' spacing leaves the detailed router six, and the input's route
# fills them: in run T21's first round (commit 53c6234) the route of
# net2628, routed again for its three new diodes, was given a track over
# bank u_bank2 that six unchanged nets held, and the router ended at 34
# met5 violations among those seven nets after 24 iterations. On its own
# guides the net finds the track that its old wire left. A net left with
# one pin keeps the incremental route's result: with its old guides the
# router stopped on DRT-0222 at eight drivers whose loads the clock and
# reset steps had moved to other nets (commit 211574f).
set cell [closure_gcell_size $block]
set grid_x [lindex [[$block getGCellGrid] getGridX] 0]
set grid_y [lindex [[$block getGCellGrid] getGridY] 0]
set tech [[ord::get_db] getTech]
set kept_guides 0
dict for {name net} $touched {
    if {[dict exists $crossing $name] || ![dict exists $input_guides $name]} {
        continue
    }
    lassign [dict get $input_guides $name] saved_guides saved_pins
    set diodes {}
    set others {}
    set changed 0
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[dict exists $frozen [$inst getName]]} {
            if {![dict exists $saved_pins "[$inst getName]/[[$term getMTerm] getName]"]} {
                set changed 1
                break
            }
            if {[dict get $frozen [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
                set changed 1
                break
            }
            lappend others $inst
        } elseif {[string match *diode* [[$inst getMaster] getName]]} {
            lappend diodes $inst
        } else {
            set changed 1
            break
        }
    }
    if {$changed || [llength $others] + [llength $diodes] + [llength [$net getBTerms]] < 2
        || (![llength $others] && [llength $diodes])} {
        continue
    }
    $net clearGuides
    foreach saved $saved_guides {
        lassign $saved layer via x0 y0 x1 y1 jumper to_term
        set copy [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0]
        $copy setIsJumper $jumper
        $copy setIsConnectedToTerm $to_term
    }
    foreach diode $diodes {
        set dbox [$diode getBBox]
        set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
        set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
        set best {}
        foreach other $others {
            set obox [$other getBBox]
            set distance [expr {abs(([$obox xMin] + [$obox xMax]) / 2 - $dx) + abs(([$obox yMin] + [$obox yMax]) / 2 - $dy)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $obox]
            }
        }
        set obox [lindex $best 1]
        # An L of one-cell guides, as the global router writes them: along
        # the diode's row on met1 and along the cell's column on met2.
        set dgx [expr {($dx - $grid_x) / $cell}]
        set dgy [expr {($dy - $grid_y) / $cell}]
        set pgx [expr {(([$obox xMin] + [$obox xMax]) / 2 - $grid_x) / $cell}]
        set pgy [expr {(([$obox yMin] + [$obox yMax]) / 2 - $grid_y) / $cell}]
        foreach {layer_name gx0 gy0 gx1 gy1} [list \
                $::env(MIN_ROUTING_LAYER) [expr {min($dgx, $pgx)}] $dgy [expr {max($dgx, $pgx)}] $dgy \
                met2 $pgx [expr {min($dgy, $pgy)}] $pgx [expr {max($dgy, $pgy)}]] {
            set layer [$tech findLayer $layer_name]
            odb::dbGuide_create $net $layer $layer \
                [odb::new_Rect [expr {$grid_x + $gx0 * $cell}] [expr {$grid_y + $gy0 * $cell}] \
                     [expr {$grid_x + ($gx1 + 1) * $cell}] [expr {$grid_y + ($gy1 + 1) * $cell}]] 0
        }
    }
    incr kept_guides
}
note "nets routed again on the guides of the input's route: $kept_guides"

dict for {name net} $crossing {
    set box [closure_box_guides $block $net]
    note "guides of $name: one box on every layer, [join [lmap v $box {format %.1f [expr {double($v) / $units}]}] {, }] um"
}

# The database before the router. Each attempt of the detailed route runs
# in a session of its own (closure_route.tcl), which either writes the
# closed database or names the pins without access point that stopped it
# for the next attempt.
write_db $results/${stem}_placed.odb

set pins_file $results/${stem}_pins.txt
file delete -force $pins_file $results/${stem}_routed.odb
proc pins_named {} {
    if {![file exists $::pins_file]} {
        return 0
    }
    set channel [open $::pins_file]
    set count [llength [split [string trim [read $channel]] \n]]
    close $channel
    return $count
}

set attempt 0
while {1} {
    incr attempt
    if {$attempt > 5} {
        utl::error FLW 918 "closure route: no routed database after five attempts"
    }
    set log $::env(LOG_DIR)/${stem}_route_$attempt.log
    set named [pins_named]
    note "closure route, attempt $attempt ($log)"
    catch {exec openroad -exit -no_splash -no_init -threads $::env(NUM_CORES) \
               flow/common/closure_route.tcl > $log 2>@1}
    if {[file exists $results/${stem}_routed.odb]} {
        break
    }
    if {[pins_named] <= $named} {
        utl::error FLW 919 "closure route attempt $attempt ended without a database or a new pin ($log)"
    }
}

set log $::env(LOG_DIR)/${stem}_timing.log
catch {exec openroad -exit -no_splash -no_init -threads $::env(NUM_CORES) \
           flow/common/closure_timing.tcl > $log 2>@1}
if {![file exists $results/$stem.odb]} {
    utl::error FLW 920 "closure timing wrote no database ($log)"
}
finish_closure
