# ============================================================================
# shared_registers.tcl -- threshold registers moved among their updaters
# ============================================================================

# The accept, reject and offset thresholds and the LLR shift are written
# through the register port but read by all four SPRT updaters. Placed with
# the register file by the east ports, they missed setup into the west
# updaters by up to 1.78 ns after the clock tree (run T5). Each such
# register is moved to the centre of its loads, and off the bank column to
# its nearer side. The write data then has the longer wire, within the
# register port's budget.

set block  [ord::get_db_block]
set units  [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {round(12.0 * $units)}]

set column_x1 {}
set column_x2 {}
foreach inst [$block getInsts] {
    if {[string match u_bank* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set column_x1 [expr {$column_x1 eq "" ? [$box xMin] : min($column_x1, [$box xMin])}]
        set column_x2 [expr {$column_x2 eq "" ? [$box xMax] : max($column_x2, [$box xMax])}]
    }
}
if {$column_x1 eq ""} {
    utl::error FLW 951 "shared registers: no bank found"
}

set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^u_regs[./](accept_delta|reject_delta|offset_delta|llr_shift)} [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach term [[$output getNet] getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set box [[$term getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} {
        continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$x > $column_x1 - $margin && $x < $column_x2 + $margin} {
        if {$x - $column_x1 < $column_x2 - $x} {
            set x [expr {$column_x1 - $margin - [[$inst getMaster] getWidth]}]
        } else {
            set x [expr {$column_x2 + $margin}]
        }
    }
    $inst setLocation $x $y
    incr moved
}
if {$moved == 0} {
    utl::error FLW 952 "shared registers: no threshold register of u_regs found"
}
utl::info FLW 953 "shared registers: $moved threshold registers moved among their loads"
