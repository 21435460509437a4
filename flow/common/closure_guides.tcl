# ============================================================================
# closure_guides.tcl -- nets whose global route crosses a partition
# ============================================================================

# A hardened partition (rae_corr) leaves the top no met1 to met4 over it,
# and the global router, run with congestion allowed, can still lay a
# net's guides across it. Run T18's clknet_0_u_sample_sync.sample_clk had
# its three pins within 60 um of each other in the channel along u_corr2's
# pin edge, which the router found full by one track; its guides went 200 um
# west over u_corr2 on met5 and stepped north on met4 there, and the
# detailed router's met5 jog across the partition's supply straps became
# sign-off's two shorts and its LVS short.
#
# Such a net, whose pins all lie clear of the partitions, loses its wires
# and its guides are replaced by one box on every routing layer: its pins'
# box, grown by two global-route cells and snapped outward to their grid.
# The detailed router then routes it within its pins' neighbourhood, where
# it may push other nets aside, and never over the partition.

proc closure_partition_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "rae_corr"} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc closure_boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The box of a net's pins, or {} for a net with a pin on a partition or on
# the top's ports.
proc closure_pin_box {net} {
    if {[llength [$net getBTerms]]} {
        return {}
    }
    set box {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "rae_corr"} {
            return {}
        }
        set ibox [[$iterm getInst] getBBox]
        set b [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
        if {$box eq {}} {
            set box $b
        } else {
            lassign $box x0 y0 x1 y1
            lassign $b bx0 by0 bx1 by1
            set box [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] \
                         [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
        }
    }
    return $box
}

# Nets clear of the partitions by their pins whose guides on met1 to met4
# overlap a partition, shrunk by one global-route cell.
proc closure_crossing_nets {block} {
    set cell [closure_gcell_size $block]
    set partitions {}
    foreach box [closure_partition_boxes $block] {
        lassign $box x0 y0 x1 y1
        lappend partitions [list [expr {$x0 + $cell}] [expr {$y0 + $cell}] \
                                [expr {$x1 - $cell}] [expr {$y1 - $cell}]]
    }
    set crossing [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set guides [$net getGuides]
        if {![llength $guides]} {
            continue
        }
        set pins [closure_pin_box $net]
        if {$pins eq {}} {
            continue
        }
        set clear 1
        foreach part $partitions {
            if {[closure_boxes_overlap $pins $part]} {
                set clear 0
            }
        }
        if {!$clear} {
            continue
        }
        foreach guide $guides {
            set layer [$guide getLayer]
            if {[$layer getType] ne "ROUTING" || [$layer getName] eq "met5"} {
                continue
            }
            set gbox [$guide getBox]
            set g [list [$gbox xMin] [$gbox yMin] [$gbox xMax] [$gbox yMax]]
            set hit 0
            foreach part $partitions {
                if {[closure_boxes_overlap $g $part]} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                dict set crossing [$net getName] $net
                break
            }
        }
    }
    return $crossing
}

proc closure_gcell_size {block} {
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    if {[llength $xs] < 2} {
        utl::error FLW 945 "closure guides: the block has no global-route grid"
    }
    return [expr {[lindex $xs 1] - [lindex $xs 0]}]
}

# One guide box on every routing layer up to the level's top layer.
proc closure_box_guides {block net} {
    set cell [closure_gcell_size $block]
    set origin [lindex [[$block getGCellGrid] getGridX] 0]
    set origin_y [lindex [[$block getGCellGrid] getGridY] 0]
    lassign [closure_pin_box $net] x0 y0 x1 y1
    set die [$block getDieArea]
    set x0 [expr {max([$die xMin], $origin + (($x0 - $origin) / $cell - 2) * $cell)}]
    set y0 [expr {max([$die yMin], $origin_y + (($y0 - $origin_y) / $cell - 2) * $cell)}]
    set x1 [expr {min([$die xMax], $origin + (($x1 - $origin) / $cell + 3) * $cell)}]
    set y1 [expr {min([$die yMax], $origin_y + (($y1 - $origin_y) / $cell + 3) * $cell)}]
    $net clearGuides
    set tech [[ord::get_db] getTech]
    set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} {
            continue
        }
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    return [list $x0 $y0 $x1 $y1]
}
