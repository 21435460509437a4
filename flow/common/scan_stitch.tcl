# ============================================================================
# scan_stitch.tcl -- chain ordering and stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

# Every scan flip-flop whose name matches none of the exclusion patterns.
proc scan_flops {{exclude {}}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set skip 0
        foreach pattern $exclude {
            if {[string match $pattern $name]} {
                set skip 1
                break
            }
        }
        if {!$skip} {
            lappend found $inst
        }
    }
    return $found
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

# Splits the flip-flops into horizontal bands of equal count, south first.
# Each band is walked as a U from its west end: east along its lower half
# and back west along its upper half, in narrow columns taken alternately up
# and down, so a chain starts and ends near the west edge.
proc scan_bands {insts count column_um} {
    set column [expr {int($column_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set keyed {}
    foreach inst $insts {
        lassign [scan_center $inst] x y
        lappend keyed [list $y $x $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]

    set total [llength $keyed]
    set chains {}
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last  [expr {($band + 1) * $total / $count - 1}]
        set members [lrange $keyed $first $last]
        set split [lindex $members [expr {[llength $members] / 2}] 0]
        set walk {}
        foreach member $members {
            lassign $member y x inst
            set lane [expr {$x / $column}]
            if {$y < $split} {
                set step $lane
            } else {
                set step [expr {1000000 - $lane}]
            }
            set height [expr {$step % 2 ? -$y : $y}]
            lappend walk [list $step $height $inst]
        }
        set walk [lsort -integer -index 1 $walk]
        set walk [lsort -integer -index 0 $walk]
        lappend chains [lmap member $walk {lindex $member 2}]
    }
    return $chains
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# A buffer beside a port, so that no port meets logic directly.
proc scan_port_buffer {name input output} {
    set block  [ord::get_db_block]
    set name   [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set pin [lindex [concat [$input getBTerms] [$output getBTerms]] 0]
    set box [[lindex [$pin getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The net that a scan input port feeds, past its port buffer, which is
# added if placement left the port without one.
proc scan_input_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 911 "scan input $port not found"
    }
    set net [$bterm getNet]
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [string match sky130_fd_sc_hd__buf_* [[[$term getInst] getMaster] getName]]} {
            set output [[$term getInst] findITerm X]
            if {[$output getNet] ne "NULL"} {
                return [$output getNet]
            }
        }
    }
    set buffered [odb::dbNet_create [ord::get_db_block] [string map {[ _ ] {}} "${port}_buffered"]]
    scan_port_buffer "${port}_buffer" $net $buffered
    return $buffered
}

# Drops a tie cell once nothing is left on its output.
proc scan_drop_tie {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set net [$term getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
            $term disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

# Hands a scan output port, tied low in the RTL, to the data net of the
# chain's last flip-flop through a port buffer, the one placement added or
# a new one.
proc scan_output_from {port data_net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 912 "scan output $port not found"
    }
    set net [$bterm getNet]
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        }
    }
    if {$driver eq ""} {
        scan_port_buffer "${port}_buffer" $data_net $net
        return
    }
    set cell [$driver getInst]
    if {[string match sky130_fd_sc_hd__conb_* [[$cell getMaster] getName]]} {
        $driver disconnect
        scan_drop_tie $cell
        scan_port_buffer "${port}_buffer" $data_net $net
        return
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
        utl::error FLW 913 "$port is driven by [[$cell getMaster] getName], neither a tie nor a buffer"
    }
    set tie_net [$input getNet]
    $input disconnect
    $input connect $data_net
    foreach term [$tie_net getITerms] {
        if {[$term isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$term getInst] getMaster] getName]]} {
            $term disconnect
            scan_drop_tie [$term getInst]
        }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
}

# Stitches one chain: the input net into the first SCD, each Q into the
# next SCD. Returns the last flip-flop's Q net.
proc scan_stitch {input_net insts} {
    set previous $input_net
    foreach inst $insts {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
            $output connect $net
        }
        set previous [$output getNet]
    }
    return $previous
}
