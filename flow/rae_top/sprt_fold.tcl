# ============================================================================
# sprt_fold.tcl -- SPRT updaters drawn to their partition's side
# ============================================================================

# Each SPRT updater reads and writes only its own bank and its partition's
# dump port, but the bank's ports lie on all four of its sides, so global
# placement split the west updaters across the bank column and their nets
# crossed the banks on met5 (run T3). Placement regions would hold them,
# but the global placer counts every fixed cell of the core into each
# region and diverges (GPL-0304). Instead, each updater's registers that
# lie on the far side of the bank column are reflected about its centre
# to the partition's side, those beyond the strip there, level with the
# bank, are folded into it, and all of the updater's registers are held while
# global placement runs again and brings its logic after them.

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc fold_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 941 "sprt fold: instance $name not found"
    }
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Strips between the partition halos and the bank halos
set bank_boxes {}
foreach inst [$block getInsts] {
    if {[string match u_bank* [$inst getName]] && [[$inst getMaster] isBlock]} {
        lappend bank_boxes [list [$inst getName] {*}[fold_box [$inst getName]]]
    }
}
if {[llength $bank_boxes] != 4} {
    utl::error FLW 942 "sprt fold: found [llength $bank_boxes] banks"
}
set bank_boxes [lsort -index 0 $bank_boxes]
lassign [lindex $bank_boxes 0] - bank_x1 - bank_x2
set centre [expr {($bank_x1 + $bank_x2) / 2}]

lassign [fold_box u_corr0] - - west_corr
lassign [fold_box u_corr1] east_corr
set margin  [expr {round(12.0 * $units)}]
set west_x1 [expr {$west_corr + $margin}]
set west_x2 [expr {$bank_x1 - $margin}]
set east_x1 [expr {$bank_x2 + $margin}]
set east_x2 [expr {$east_corr - $margin}]

# Level with each bank and half of each channel beside it
set die_top [[$block getDieArea] yMax]
set cuts [list $die_top]
foreach upper [lrange $bank_boxes 0 2] lower [lrange $bank_boxes 1 3] {
    lappend cuts [expr {([lindex $upper 2] + [lindex $lower 4]) / 2}]
}
lappend cuts [expr {[lindex $bank_boxes 3 2] - $margin}]

# Reflect, fold and hold the registers of each updater. Clamping each
# register to the strip's edge piled those that global placement had put
# beyond it onto one line: in run T23, 319 of the third updater's 717
# registers lay within 75 um of its strip's north edge and 233 along its
# south edge, the north line at the mouth of the channel between banks 1
# and 2, where global route overflowed and the detailed route's violations
# gathered. A register beyond an edge is instead mirrored about it, as
# often as it takes to land inside the strip, so that it keeps its
# distance from the edge and its neighbours' spacing. Mapping the whole
# extent onto the strip (run T24) took the same placement to 6.98 m of
# global route against 6.46 m for the mirror.
proc fold_back {values low high} {
    set out {}
    foreach value $values {
        while {$value < $low || $value > $high} {
            if {$value < $low} {
                set value [expr {2 * $low - $value}]
            } else {
                set value [expr {2 * $high - $value}]
            }
        }
        lappend out $value
    }
    return $out
}

set held {}
foreach index {0 1 2 3} {
    set y2 [expr {[lindex $cuts $index] - $margin}]
    set y1 [expr {[lindex $cuts [expr {$index + 1}]] + $margin}]
    set west [expr {$index % 2 == 0}]
    set moved 0
    set insts {}
    set xs {}
    set ys {}
    set width  0
    set height 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "u_sprt$index.*" $name] && ![string match "u_sprt$index/*" $name]} {
            continue
        }
        set master [$inst getMaster]
        set box    [$inst getBBox]
        set width  [expr {max($width, [$master getWidth])}]
        set height [expr {max($height, [$master getHeight])}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$west && $x > $centre || !$west && $x < $centre} {
            set x [expr {2 * $centre - $x}]
            incr moved
        }
        lappend insts $inst
        lappend xs $x
        lappend ys $y
    }
    if {![llength $insts]} {
        utl::error FLW 943 "sprt fold: no register of u_sprt$index"
    }
    if {$west} {
        set xs [fold_back $xs [expr {$west_x1 + $width}] [expr {$west_x2 - $width}]]
    } else {
        set xs [fold_back $xs [expr {$east_x1 + $width}] [expr {$east_x2 - $width}]]
    }
    set ys [fold_back $ys [expr {$y1 + $height}] [expr {$y2 - $height}]]
    foreach inst $insts x $xs y $ys {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    utl::info FLW 944 "sprt fold: u_sprt$index holds [llength $insts] registers, $moved reflected"
}

# The placer takes an incremental run with every cell placed as no work,
# so the whole placement is run again around the held registers.
set fold_args [list -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend fold_args -routability_driven
}
global_placement {*}$fold_args

foreach inst $held {
    $inst setPlacementStatus PLACED
}
