# ============================================================================
# pdn.tcl -- top power grid, met4 and met5 straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# standard cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}

# partitions
add_global_connection -net VDD -inst_pattern {^u_corr[0-3]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_corr[0-3]$} -pin_pattern {^VSS$} -ground

# SRAMs, whose supplies are named for the chip's own rails
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Met5 runs east to west in this kit. The strap ends on the west and east
# edges are the block's pins, where the chip grid feeds it.
define_pdn_grid -name top_grid -voltage_domains CORE -pins met5

add_pdn_stripe -grid top_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57

# Over the banks met5 is the only routing layer. Straps of 1.6 um every
# 27.2 um took half of its 3.4 um tracks there and the crossing nets
# overflowed (run T3), so the same metal is drawn as 3.2 um straps every
# 54.4 um, which blocks a quarter of the tracks.
#
# The SRAMs' signal pins are met4 rows 1.06 um deep along their south and
# north edges, reached from met5 through via4. A strap over or beside such a
# row shorts the router's access there (runs T13 to T15: 27.2 um put a strap
# under the bottom pin row of banks 1 and 3). The offset is therefore the
# one, on a 0.2 um step, that leaves the widest gap between every strap edge
# and every SRAM pin row of the placed floorplan.
proc pdn_met5_offset {width half_pitch} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set rows {}
    foreach inst [$block getInsts] {
        if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set south [expr {double([$box yMin]) / $units}]
        set north [expr {double([$box yMax]) / $units}]
        lappend rows [list $south [expr {$south + 1.06}]] [list [expr {$north - 1.06}] $north]
    }
    if {![llength $rows]} {
        error "pdn: no SRAM placed before the met5 straps"
    }
    set best_offset {}
    set best_gap -1e9
    for {set step 0} {$step < round($half_pitch / 0.2)} {incr step} {
        set offset [expr {0.2 * $step + $width / 2.0}]
        set gap 1e9
        foreach row $rows {
            lassign $row low high
            set k [expr {floor(($low - $offset) / $half_pitch)}]
            foreach centre [list [expr {$offset + $k * $half_pitch}] [expr {$offset + ($k + 1) * $half_pitch}]] {
                set row_gap [expr {max($low - ($centre + $width / 2.0), ($centre - $width / 2.0) - $high)}]
                set gap [expr {min($gap, $row_gap)}]
            }
        }
        if {$gap > $best_gap} {
            set best_gap $gap
            set best_offset $offset
        }
    }
    utl::info FLW 904 [format "met5 strap offset %.2f um, %.2f um from the nearest SRAM pin row" $best_offset $best_gap]
    return [format %.2f $best_offset]
}
# RAE_MET5_OFFSET (flow/rae_top/floorplan.mk) sets the offset by hand when
# it is not empty; the floorplan log says which offset was drawn.
if {[info exists ::env(RAE_MET5_OFFSET)] && $::env(RAE_MET5_OFFSET) ne ""} {
    set met5_offset [format %.2f $::env(RAE_MET5_OFFSET)]
    utl::info FLW 906 "met5 strap offset $met5_offset um, set by RAE_MET5_OFFSET"
} else {
    set met5_offset [pdn_met5_offset 3.20 27.20]
}
add_pdn_stripe -grid top_grid -layer met5 -width 3.20 -pitch 54.40 -offset $met5_offset

add_pdn_connect -grid top_grid -layers {met1 met4}
add_pdn_connect -grid top_grid -layers {met4 met5}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Each partition's met4 straps are its supply pins. The top's met5 straps
# cross them in both orientations and are joined by via4 where they meet.
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells rae_corr \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The macros' vccd1 and vssd1 rings have met4 sides, which the met5 straps
# cross.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
    -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
    -orient {R0} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
