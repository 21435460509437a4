# ============================================================================
# clock_tree.tcl -- correlator partition tree trim after clock tree synthesis
# ============================================================================

set block [ord::get_db_block]

proc tree_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [$driver getInst]
}

proc is_clock_buffer {inst} {
    return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}

proc clock_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Registers on branch nets
# ----------------------------------------------------------------------------

# A register left on a branch net that feeds several leaf buffers sees the
# whole branch's load and length. One such register reached 211 ps of clock
# slew at the typical corner after routing, so each is moved to the output
# of the nearest leaf buffer on its branch.
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set buffers {}
    set registers {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[is_clock_buffer $inst]} {
            lappend buffers $inst
        } elseif {[is_register $inst]} {
            lappend registers $inst
        }
    }
    if {[llength $buffers] < 3} {
        continue
    }
    foreach register $registers {
        lassign [$register getLocation] x y
        set nearest ""
        foreach buffer $buffers {
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $buffer
                set best $distance
            }
        }
        set clock_pin [$register findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [[$nearest findITerm X] getNet]
        incr moved
        utl::info FLW 931 "[$register getName] moved from branch [$net getName] to [$nearest getName]"
    }
}
utl::info FLW 932 "$moved registers moved off branch nets"

# ----------------------------------------------------------------------------
# Ungated register branch
# ----------------------------------------------------------------------------

# The registers on the ungated branch (ld_run_pin and root_enable, both port
# registers) are balanced by the tree builder against the deepest leaves,
# three gate levels below the root gate, so they were clocked 0.46 to 0.55 ns
# after the mean of all registers at the slow corner. Delay buffers are taken
# off their branch, nearest the root first, until they are within half a
# buffer of the mean.
set ungated {}
set delay_chain {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} {
        continue
    }
    set path {}
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    while {[set driver [tree_driver $net]] ne ""} {
        if {![is_clock_buffer $driver]} {
            set gated 1
            break
        }
        set path [linsert $path 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    if {!$gated} {
        lappend ungated $inst
        foreach buffer $path {
            if {[string match delaybuf_* [$buffer getName]] && $buffer ni $delay_chain} {
                lappend delay_chain $buffer
            }
        }
    }
}

set registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        lappend registers $inst
    }
}

proc arrival_offset {ungated registers} {
    set total 0.0
    foreach inst $registers {
        set total [expr {$total + [clock_arrival $inst]}]
    }
    set mean [expr {$total / [llength $registers]}]
    set late 0.0
    foreach inst $ungated {
        set late [expr {max($late, [clock_arrival $inst])}]
    }
    return [list $mean [expr {$late - $mean}]]
}

lassign [arrival_offset $ungated $registers] mean offset
utl::info FLW 933 [format "ungated registers %d, %.3f ns from the mean %.3f ns, %d delay buffers" \
    [llength $ungated] $offset $mean [llength $delay_chain]]

while {[llength $delay_chain]} {
    set buffer [lindex $delay_chain 0]
    set input_net  [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm X] getNet]
    set step [expr {[get_property [get_pins [$buffer getName]/X] arrival_max_rise] \
        - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    if {$offset < $step / 2} {
        break
    }
    foreach term [$output_net getITerms] {
        if {[$term getInst] ne $buffer} {
            $term disconnect
            $term connect $input_net
        }
    }
    set name [$buffer getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    set delay_chain [lrange $delay_chain 1 end]
    estimate_parasitics -placement
    lassign [arrival_offset $ungated $registers] mean offset
    utl::info FLW 934 [format "%s removed, ungated registers now %.3f ns from the mean" $name $offset]
}
