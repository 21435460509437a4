# ============================================================================
# scan.tcl -- top scan chains through the partitions
# ============================================================================

source flow/common/scan_stitch.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# The timer's names lack the database's escapes on bus indices, so each
# register is mapped to its instance directly rather than by name.
proc domain_flops {clock} {
    set insts {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}

# Moves each synchronizer's second stage (q or sync) right behind its
# first stage (meta), so the first stage drives only the second in both
# modes.
proc keep_stages_together {chains} {
    set firsts {}
    foreach chain $chains {
        foreach inst $chain {
            if {[regexp {^(.*)\.meta\$_} [$inst getName] -> prefix]} {
                lappend firsts $prefix
            }
        }
    }
    set seconds {}
    foreach chain $chains {
        foreach inst $chain {
            if {[regexp {^(.*)\.(q|sync)\$_} [$inst getName] -> prefix] && $prefix in $firsts} {
                dict set seconds $prefix $inst
            }
        }
    }
    set result {}
    foreach chain $chains {
        set kept {}
        foreach inst $chain {
            set name [$inst getName]
            if {[regexp {^(.*)\.(q|sync)\$_} $name -> prefix] && [dict exists $seconds $prefix]} {
                continue
            }
            lappend kept $inst
            if {[regexp {^(.*)\.meta\$_} $name -> prefix] && [dict exists $seconds $prefix]} {
                lappend kept [dict get $seconds $prefix]
            }
        }
        lappend result $kept
    }
    return $result
}

proc sort_by {insts axis} {
    set keyed [lmap inst $insts {list [lindex [scan_center $inst] $axis] $inst}]
    return [lmap member [lsort -integer -index 0 $keyed] {lindex $member 1}]
}

# ----------------------------------------------------------------------------
# Core chains 0 to 23
# ----------------------------------------------------------------------------

# Chain k runs from scan_in[k] through a segment of top flip-flops, a
# lockup latch on the top's clock, and chain k mod 6 of partition k div 6,
# which drives scan_out[k]. Each partition takes the top flip-flops of its
# own quadrant, so segments stay short.
set core_flops [sort_by [domain_flops clk] 0]
set half       [expr {[llength $core_flops] / 2}]
set west       [sort_by [lrange $core_flops 0 [expr {$half - 1}]] 1]
set east       [sort_by [lrange $core_flops $half end] 1]
set quarter_w  [expr {[llength $west] / 2}]
set quarter_e  [expr {[llength $east] / 2}]
set quadrants [list \
    [lrange $west $quarter_w end] [lrange $east $quarter_e end] \
    [lrange $west 0 [expr {$quarter_w - 1}]] [lrange $east 0 [expr {$quarter_e - 1}]]]

set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]

set segments {}
for {set partition 0} {$partition < 4} {incr partition} {
    lappend segments {*}[scan_bands [lindex $quadrants $partition] 6 20.0]
}
set segments [keep_stages_together $segments]

for {set partition 0} {$partition < 4} {incr partition} {
    set corr [$block findInst u_corr$partition]
    for {set chain 0} {$chain < 6} {incr chain} {
        set index   [expr {6 * $partition + $chain}]
        set members [lindex $segments $index]
        set corr_in [$corr findITerm "scan_in\[$chain\]"]

        set last_q [scan_stitch [scan_input_net "scan_in\[$index\]"] $members]

        # The latch holds the last top bit for half a cycle, so the
        # partition's later tree can't race it.
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index"]
        set clock_net [[[lindex $members end] findITerm CLK] getNet]
        [$latch findITerm D] connect $last_q
        [$latch findITerm GATE_N] connect $clock_net
        set latch_net [odb::dbNet_create $block "scan_lockup_${index}_q"]
        [$latch findITerm Q] connect $latch_net
        $corr_in disconnect
        $corr_in connect $latch_net
        lassign [scan_center [lindex $members end]] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED

        utl::info FLW 941 "scan chain $index: [llength $members] top flip-flops, then u_corr$partition chain $chain"
    }
}

# ----------------------------------------------------------------------------
# Front-end chain 24
# ----------------------------------------------------------------------------

# The fe_clk flip-flops form a chain of their own. It must not end on a
# synchronizer's first stage, whose only load is its second stage.
set front [lindex [keep_stages_together [scan_bands [domain_flops fe_clk] 1 20.0]] 0]
if {[string match *meta* [[lindex $front end] getName]]} {
    set front [concat [lrange $front 0 end-2] [lindex $front end] [lindex $front end-1]]
}
set last_q [scan_stitch [scan_input_net "scan_in\[24\]"] $front]
scan_output_from "scan_out\[24\]" $last_q
utl::info FLW 942 "scan chain 24: [llength $front] fe_clk flip-flops"
