# ============================================================================
# clock_tree.tcl -- SRAM clock pins onto the register tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Ungated clock nets
# ----------------------------------------------------------------------------

# Nets reached from the clk port through buffers and inverters only. A net
# that drives a flip-flop or a clock gate is a leaf of the register tree.
proc ungated_leaves {port} {
    set leaves {}
    set queue  [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf  0
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} {
                continue
            }
            set master [[[$term getInst] getMaster] getName]
            if {[regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv)_} $master]} {
                foreach other [[$term getInst] getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend queue [$other getNet]
                    }
                }
            } elseif {[regexp {^sky130_fd_sc_hd__(s?df|sdlclkp|dlclkp)} $master]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_xy {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [[$term getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each parked pin joins the nearest ungated leaf, so the SRAM is clocked
# with the registers at its pins rather than ahead of them.
set leaves {}
foreach net [ungated_leaves clk] {
    set xy [net_driver_xy $net]
    if {[llength $xy]} {
        lappend leaves [list $net {*}$xy]
    }
}
if {![llength $leaves]} {
    utl::error FLW 962 "no ungated leaf of clk found for the SRAM clock pins"
}

foreach term $::sram_clock_terms {
    set pin   [$term getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set parked [$term getNet]
    $term disconnect
    odb::dbNet_destroy $parked
    $term connect $best
    utl::info FLW 963 [format "%s/%s on %s, %.0f um from its driver" \
        [[$term getInst] getName] [[$term getMTerm] getName] [$best getName] \
        [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}
