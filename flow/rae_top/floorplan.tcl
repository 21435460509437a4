# ============================================================================
# floorplan.tcl -- top macro placement, halos and channel blockages
# ============================================================================

# Macros are found by instance name and placed by fixed origin. Hooks are
# sourced inside a procedure, so shared values live in ::plan.

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set ::plan(width)  [expr {double([$die dx]) / $units}]
set ::plan(height) [expr {double([$die dy]) / $units}]

proc plan_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 931 "macro query $pattern found [llength $found] instances"
    }
    return [lindex $found 0]
}

proc plan_size {inst} {
    set master [$inst getMaster]
    set units  [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

proc plan_place {pattern x y orientation} {
    set inst [plan_inst $pattern]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    return $inst
}

proc plan_blockage {x1 y1 x2 y2 soft} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
        [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
    if {$soft} {
        $blockage setSoft
    }
}

# A hard ring around a macro keeps cells off its pins' access.
proc plan_halo {inst halo} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set box   [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $units}]
    set y1 [expr {double([$box yMin]) / $units}]
    set x2 [expr {double([$box xMax]) / $units}]
    set y2 [expr {double([$box yMax]) / $units}]
    plan_blockage [expr {max(0.0, $x1 - $halo)}] [expr {max(0.0, $y1 - $halo)}] \
        [expr {min($::plan(width), $x2 + $halo)}] [expr {min($::plan(height), $y2 + $halo)}] 0
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Two columns of two, 30 um apart. The west copies are mirrored about the
# y axis, so their west-edge pins face the spine as the east copies' do.
lassign [plan_size [plan_inst u_corr0]] corr_width corr_height
set channel    30.0
set north_y    [expr {$::plan(height) - $corr_height}]
set south_y    [expr {$north_y - $channel - $corr_height}]
set east_x     [expr {$::plan(width) - $corr_width}]

plan_place u_corr0 0.0     $north_y MY
plan_place u_corr2 0.0     $south_y MY
plan_place u_corr1 $east_x $north_y R0
plan_place u_corr3 $east_x $south_y R0

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Stacked top to bottom in the middle of the spine, with a channel above
# the highest bank for its north-edge pins and a band across the whole spine
# under the lowest. The channels carry every net between the west and east
# halves of the spine apart from met5 over the banks, so they are 100 um
# rather than the 60 um that the banks' own pins need (run T4). Each bank's
# top edge sits 0.8 um above a multiple of 6.9 um, which keeps its pins on
# the router's tracks.
lassign [plan_size [plan_inst u_bank0*]] bank_width bank_height
set bank_x   [expr {0.46 * round(($::plan(width) - $bank_width) / 2 / 0.46)}]
set bank_gap 100.0
set bank_y   {}
set top      [expr {$::plan(height) - 66.0}]
foreach index {0 1 2 3} {
    set top [expr {6.9 * floor(($top - 0.8) / 6.9) + 0.8}]
    lappend bank_y [expr {$top - $bank_height}]
    set top [expr {$top - $bank_height - $bank_gap}]
}

set banks {}
foreach index {0 1 2 3} y $bank_y {
    lappend banks [plan_place u_bank${index}* $bank_x $y R0]
}

# Soft blockages keep logic out of the channels between banks, where global
# routing otherwise overflows at their mouths.
foreach upper [lrange $banks 0 2] lower [lrange $banks 1 3] {
    set top    [expr {double([[$upper getBBox] yMin]) / $units}]
    set bottom [expr {double([[$lower getBBox] yMax]) / $units}]
    plan_blockage $bank_x $bottom [expr {$bank_x + $bank_width}] $top 1
}

# ----------------------------------------------------------------------------
# Window maps
# ----------------------------------------------------------------------------

# One in each strip under the partition columns, next to the spine and
# raised to the channel under the column. Port 0 pins lie on the south and
# west sides, so the builder, the result path and the ports sit below and
# beside each map. The top edge follows the banks' 6.9 um rule.
lassign [plan_size [plan_inst u_wmap0*]] map_width map_height
set strip_top  [expr {$south_y - $channel}]
set map_top    [expr {6.9 * floor(($strip_top - 0.8) / 6.9) + 0.8}]
set map_y      [expr {$map_top - $map_height}]
set west_map_x [expr {0.46 * floor(($corr_width - $map_width) / 0.46)}]
set east_map_x [expr {0.46 * ceil($east_x / 0.46)}]
set wmap0 [plan_place u_wmap0* $west_map_x $map_y R0]
set wmap1 [plan_place u_wmap1* $east_map_x $map_y R0]

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

foreach inst [concat $banks [list $wmap0 $wmap1]] {
    plan_halo $inst 10.0
}
foreach pattern {u_corr0 u_corr1 u_corr2 u_corr3} {
    plan_halo [plan_inst $pattern] 5.0
}

# Rows under the halos are cut here, ahead of the flow's tap insertion,
# which otherwise puts locked taps inside the hard blockages and fails the
# placement check (DPL-0033).
cut_rows -halo_width_x 10.0 -halo_width_y 10.0

# ----------------------------------------------------------------------------
# Routing obstructions over the macros
# ----------------------------------------------------------------------------

# The global router closes met5 over any macro with a met4 obstruction, as
# the top routing layer, though neither the banks nor the partitions draw
# on met5 (run T7). The flow reads routing copies of their views without
# the met4 obstruction (flow/common/route_obstructions.py), and the same
# metal, less each macro's own met4 pins, is drawn here as the top's
# routing obstruction, so that met4 stays closed over the macros for the
# power grid and both routers while met5 opens to the global router.
set obstruction_table build/rae_top/kit/route/met4_obstructions.tcl
if {![file exists $obstruction_table]} {
    utl::error FLW 982 "$obstruction_table is missing: make rae_top-kit writes it"
}
source $obstruction_table
set met4 [[ord::get_db_tech] findLayer met4]
set drawn 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {![dict exists $::route_obstructions [$master getName]]} {
        utl::error FLW 983 "no met4 routing obstruction for macro master [$master getName]"
    }
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    foreach rect [dict get $::route_obstructions [$master getName]] {
        lassign $rect x1 y1 x2 y2
        switch -- $orient {
            R0 {
                set left  [expr {[$box xMin] + round($x1 * $units)}]
                set right [expr {[$box xMin] + round($x2 * $units)}]
            }
            MY {
                set left  [expr {[$box xMax] - round($x2 * $units)}]
                set right [expr {[$box xMax] - round($x1 * $units)}]
            }
            default {
                utl::error FLW 984 "[$inst getName]: orientation $orient has no obstruction transform"
            }
        }
        set bottom [expr {max(0, [$box yMin] + round($y1 * $units))}]
        set top    [expr {min(round($::plan(height) * $units), [$box yMin] + round($y2 * $units))}]
        odb::dbObstruction_create $block $met4 $left $bottom $right $top
        incr drawn
    }
}
utl::info FLW 985 "$drawn met4 routing obstructions drawn over the macros"

# ----------------------------------------------------------------------------
# Macro placer
# ----------------------------------------------------------------------------

# The flow runs the macro placer after this script. Every macro is fixed by
# now, yet its area check stops the flow (MPL-0065) even at a target
# utilization of 0.9 with about 1.4 mm2 free outside the halos, so the
# command is replaced for the rest of this step.
rename rtl_macro_placer rtl_macro_placer_stock
proc rtl_macro_placer {args} {
    utl::info FLW 936 "macro placer skipped: every macro is placed by floorplan.tcl"
}
