# ============================================================================
# detail_place.tcl -- top hook before detailed placement
# ============================================================================

source flow/common/padding.tcl

# Placement repair buffers long nets along their Steiner trees, and the
# buffers of a net that runs north to south through the bank column land
# in the channels between banks. The wire from one such buffer to the next
# then crosses a bank, where no vertical track is free, and held global
# route at about 2,400 vertical overflow (run T6). Every buffer and
# inverter in the column between the lowest bank's foot and the highest
# bank's head is moved to the nearer side of the column first, so that
# those nets run in the strips beside the banks.

set block  [ord::get_db_block]
set units  [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {round(12.0 * $units)}]

set column {}
foreach inst [$block getInsts] {
    if {[string match u_bank* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {![llength $column]} {
            set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $column x1 y1 x2 y2
        set column [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                         [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
}
if {![llength $column]} {
    utl::error FLW 955 "detail place: no bank found"
}
lassign $column column_x1 column_y1 column_x2 column_y2
set centre [expr {($column_x1 + $column_x2) / 2}]

set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || ![regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $column_x1 - $margin || $x > $column_x2 + $margin || $y < $column_y1 || $y > $column_y2} {
        continue
    }
    if {$x < $centre} {
        $inst setLocation [expr {$column_x1 - $margin - [$master getWidth]}] [$box yMin]
    } else {
        $inst setLocation [expr {$column_x2 + $margin}] [$box yMin]
    }
    incr moved
}
utl::info FLW 956 "detail place: $moved buffers moved off the bank column"
