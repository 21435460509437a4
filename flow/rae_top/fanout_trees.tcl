# ============================================================================
# fanout_trees.tcl -- scan enable and core reset trees by location
# ============================================================================

# scan_en and the synchronized core reset reach about 8,700 and 3,100 pins
# across the die. After global placement the loads of each are halved along
# the longer side of their box until a group holds at most 32, one buffer
# drives each group from its centre, and the group buffers are joined the
# same way up to the trunk. Grouped by name instead, a group spanned up to
# 2.1 mm. Partition pins stay on the trunk, and repair sizes the tree.

proc tree_split {members limit} {
    if {[llength $members] <= $limit} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $members]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [tree_split [lrange $sorted $half end] $limit]]
}

proc fanout_tree {net_name limit} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set trunk  [$block findNet $net_name]
    if {$trunk eq "NULL"} {
        utl::error FLW 937 "fanout tree: net $net_name not found"
    }

    # A port's net by now feeds only the flow's input buffer, whose cell
    # the flow picks (clkdlybuf4s15 here), so any single buffer is followed.
    set terms [$trunk getITerms]
    if {[llength $terms] == 1} {
        set output [[[lindex $terms 0] getInst] findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set trunk [$output getNet]
        }
    }

    set members {}
    foreach term [$trunk getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend members [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}] $term]
    }

    set level   0
    set buffers 0
    while {[llength $members] > $limit} {
        set next {}
        set index 0
        foreach group [tree_split $members $limit] {
            set x [expr {round([tcl::mathfunc::avg {*}[lmap member $group {lindex $member 0}]])}]
            set y [expr {round([tcl::mathfunc::avg {*}[lmap member $group {lindex $member 1}]])}]
            set net    [odb::dbNet_create $block "${net_name}_tree_${level}_$index"]
            set buffer [odb::dbInst_create $block $master "${net_name}_tree_buffer_${level}_$index"]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            foreach member $group {
                set term [lindex $member 2]
                $term disconnect
                $term connect $net
            }
            [$buffer findITerm X] connect $net
            set input [$buffer findITerm A]
            $input connect $trunk
            lappend next [list $x $y $input]
            incr index
            incr buffers
        }
        set members $next
        incr level
    }
    utl::info FLW 938 "fanout tree: $net_name split over $buffers buffers in $level levels"
}

proc tcl::mathfunc::avg {args} {
    return [expr {[tcl::mathop::+ {*}$args] / double([llength $args])}]
}

fanout_tree scan_en 32
fanout_tree core_rst_n 32
