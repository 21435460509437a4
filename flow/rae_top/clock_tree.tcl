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

# ----------------------------------------------------------------------------
# Threshold gates
# ----------------------------------------------------------------------------

# The register file's accept and reject gates were clocked about 2.6 ns
# after the SPRT updaters' gates, behind a chain of the builder's delay
# buffers, and the thresholds missed setup into the updaters by 1.65 ns
# (run T6). Each threshold gate is moved to the leaf of clk whose arrival
# is nearest the mean arrival at the updaters' gates, and hold is repaired
# after.
estimate_parasitics -placement
set_propagated_clock [all_clocks]

set target {}
foreach gate [get_cells -quiet {u_sprt*.u_gate.u_icg}] {
    lappend target [get_property [get_pins [get_full_name $gate]/CLK] arrival_max_rise]
}
if {[llength $target] != 4} {
    utl::error FLW 964 "threshold gates: found [llength $target] updater gates"
}
set target [expr {[tcl::mathop::+ {*}$target] / 4.0}]

set candidates {}
foreach net [ungated_leaves clk] {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
            lappend candidates [list $net [get_property $pin arrival_max_rise] {*}[[$term getInst] getLocation]]
        }
    }
}

foreach name {u_regs.u_accept_gate.u_icg u_regs.u_reject_gate.u_icg u_regs.u_llr_gate.u_icg} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 965 "threshold gates: $name not found"
    }
    set term [$inst findITerm CLK]
    set before [get_property [get_pins $name/CLK] arrival_max_rise]
    lassign [$inst getLocation] gate_x gate_y

    # the nearest leaf within 0.3 ns of the target, else the closest in time
    set best ""
    foreach candidate $candidates {
        lassign $candidate net arrival x y
        set error    [expr {abs($arrival - $target)}]
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        set score    [expr {$error < 0.3 ? $distance : 1e12 + $error}]
        if {$best eq "" || $score < $best_score} {
            set best $net
            set best_score $score
            set best_arrival $arrival
        }
    }
    if {$before - $target > 0.3} {
        $term disconnect
        $term connect $best
        utl::info FLW 966 [format "%s moved to %s, leaf at %.2f ns for %.2f ns, gate was at %.2f ns" \
            $name [$best getName] $best_arrival $target $before]
    }
}

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# The tree's root buffer stands at the middle of its sinks, above the lowest
# bank, and the clk port, at the middle of the south edge under that bank,
# drove 0.25 pF round it from its buf_2 model driver: 1.9 ns of slew at the
# port against the SDC's 1.5 ns (run T8, global-route parasitics). A
# clkbuf_16 next to each clock port now takes that wire; it sits ahead of
# the whole tree, so every sink, partition clock pins included, moves by
# the same delay and the tree's balance stands.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set site_width    [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height    [[[lindex [$block getRows] 0] getSite] getHeight]
set die           [$block getDieArea]
foreach port {clk fe_clk} {
    # The port's net keeps the port's name, as the netlist writer needs;
    # the tree's loads move to a net of their own behind the buffer (run T8
    # moved the port instead, and its netlist tied the port to the buffer's
    # output).
    set port_net [[$block findBTerm $port] getNet]
    set tree_net [odb::dbNet_create $block "${port}_buffered"]
    $tree_net setSigType CLOCK
    foreach term [$port_net getITerms] {
        $term disconnect
        $term connect $tree_net
    }
    set inst [odb::dbInst_create $block $buffer_master "${port}_port_buffer"]
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $tree_net
    set bterm [$block findBTerm $port]
    # inside the core beside the pin; the legalizer after this hook moves
    # it onto a free site
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$die xMin] + 2 * $row_height), [$die xMax] - 2 * $row_height - [$buffer_master getWidth])}]
    set y [expr {min(max([$box yMin], [$die yMin] + $row_height), [$die yMax] - 2 * $row_height)}]
    set x [expr {$x - $x % $site_width}]
    set y [expr {$y - $y % $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    utl::info FLW 967 [format "%s: port buffer %s at (%.1f, %.1f) um" $port [$inst getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
global_connect
