# ============================================================================
# pin_registers.tcl -- boundary registers moved to their macro pins
# ============================================================================

# Every partition and SRAM signal pin is registered on the top side, and
# the architecture spends a whole cycle on the wire behind that register.
# Wirelength-driven placement leaves the registers near the logic that
# feeds or reads them, up to 2 mm from the pin, so after global placement
# each one is moved beside its pin. Legalization then places it on the
# nearest free site, and the long wire falls in the cycle before it.

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_register {inst} {
    return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}

# The register on the far side of a pin: the driver of an input, or the
# single register that an output feeds, directly or through one gate.
proc pin_register {term} {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        return ""
    }
    if {[$term isInputSignal]} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [is_register [$other getInst]]} {
                return [$other getInst]
            }
        }
        return ""
    }
    set found {}
    foreach other [$net getITerms] {
        if {$other eq $term || ![$other isInputSignal]} {
            continue
        }
        set load [$other getInst]
        if {[[$load getMaster] isBlock]} {
            continue
        }
        if {[is_register $load]} {
            lappend found $load
            continue
        }
        foreach output [$load getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set sinks [lmap sink [[$output getNet] getITerms] {
                expr {[$sink isInputSignal] ? [$sink getInst] : [continue]}
            }]
            if {[llength $sinks] == 1 && [is_register [lindex $sinks 0]]} {
                lappend found [lindex $sinks 0]
            }
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# The point beside the pin, just outside the macro's halo on the side that
# the pin faces.
proc beside {inst term offset} {
    set pin  [$term getBBox]
    set box  [[$term getInst] getBBox]
    set x    [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y    [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin xMin] <= [$box xMin]} {
        set x [expr {[$box xMin] - $offset - [[$inst getMaster] getWidth]}]
    } elseif {[$pin xMax] >= [$box xMax]} {
        set x [expr {[$box xMax] + $offset}]
    } elseif {[$pin yMin] <= [$box yMin]} {
        set y [expr {[$box yMin] - $offset - [[$inst getMaster] getHeight]}]
    } else {
        set y [expr {[$box yMax] + $offset}]
    }
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Partition and SRAM pins
# ----------------------------------------------------------------------------

# Scan and reset pins are left out: they belong to chains and trees. A
# register that synthesis shares between several pins (a load word or a
# sample sent to all four partitions) goes to the middle of its pins.
set offset [expr {int(12.0 * $units)}]
array set targets {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach term [$macro getITerms] {
        set name [[$term getMTerm] getName]
        if {[string match {scan_*} $name] || $name eq "rst_n"} {
            continue
        }
        set register [pin_register $term]
        if {$register eq "" || [$register isFixed]} {
            continue
        }
        lappend targets($register) [beside $register $term $offset]
    }
}

set shared 0
foreach register [array names targets] {
    set points $targets($register)
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $register setLocation [expr {int($x)}] [expr {int($y)}]
    if {[llength $points] > 1} {
        incr shared
    }
}
utl::info FLW 971 "[array size targets] pin registers moved beside their pins, $shared of them shared between pins"
