# ============================================================================
# pins.tcl -- top pin plan on the west, east and south edges
# ============================================================================

# The front end and the seed link enter on the west edge and the tracking
# channels and register master sit east, both below the partition columns.
# Clock, reset and scan enter on the south edge under the spine. West and
# east pins are on met3 tracks, south pins on met2 tracks.

# Hooks are sourced inside a procedure, so shared settings live in ::pins.
set units      [[ord::get_db_tech] getDbUnitsPerMicron]
set die        [[ord::get_db_block] getDieArea]
set die_width  [expr {double([$die dx]) / $units}]
array set ::pins {
    met3_start 0.34  met3_pitch 0.68
    met2_start 0.23  met2_pitch 0.46
    side_pitch 2.04  south_pitch 2.76  group_gap 8.16
}

# The bits of a port bus, highest first, found in the design.
proc bus_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set pin [$bterm getName]
        if {[string first "$name\[" $pin] == 0 && [scan [string range $pin [string length $name] end] {[%d]} bit] == 1} {
            lappend bits [list $bit $pin]
        }
    }
    if {![llength $bits]} {
        utl::error FLW 981 "pin plan: no bus $name"
    }
    return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

proc on_track {value layer} {
    set start $::pins(${layer}_start)
    set pitch $::pins(${layer}_pitch)
    return [expr {$start + round(($value - $start) / $pitch) * $pitch}]
}

# Places pins one pitch apart along a west or east edge from y, northward,
# and returns the y past the group.
proc place_side {pins x y} {
    foreach pin $pins {
        place_pin -pin_name $pin -layer met3 -location [list $x [on_track $y met3]] \
            -pin_size {1.2 0.3} -force_to_die_boundary
        set y [expr {$y + $::pins(side_pitch)}]
    }
    return [expr {$y + $::pins(group_gap) - $::pins(side_pitch)}]
}

# Places pins one pitch apart along the south edge from x in the given
# direction, and returns the x past the group.
proc place_south {pins x direction} {
    foreach pin $pins {
        place_pin -pin_name $pin -layer met2 -location [list [on_track $x met2] 0] \
            -pin_size {0.3 1.2} -force_to_die_boundary
        set x [expr {$x + $direction * $::pins(south_pitch)}]
    }
    return [expr {$x + $direction * ($::pins(group_gap) - $::pins(south_pitch))}]
}

# ----------------------------------------------------------------------------
# West edge, front end and seed link
# ----------------------------------------------------------------------------

# Starts above the bottom row of taps, under the window map's strip.
set y 20.0
set y [place_side [list fe_clk fe_rst_n] 0 $y]
set y [place_side [concat smp_strobe [bus_bits smp_i] [bus_bits smp_q]] 0 $y]
set y [place_side [list seed_valid seed_ready] 0 $y]
set y [place_side [lreverse [bus_bits seed_data]] 0 $y]

# ----------------------------------------------------------------------------
# East edge, result link and register port
# ----------------------------------------------------------------------------

set y 20.0
set y [place_side [list res_valid res_ready] $die_width $y]
set y [place_side [lreverse [bus_bits res_data]] $die_width $y]
set y [place_side [list reg_req reg_we reg_ack] $die_width $y]
set y [place_side [lreverse [bus_bits reg_addr]] $die_width $y]
set y [place_side [lreverse [bus_bits reg_wdata]] $die_width $y]
set y [place_side [lreverse [bus_bits reg_rdata]] $die_width $y]

# ----------------------------------------------------------------------------
# South edge, clock, reset and scan
# ----------------------------------------------------------------------------

# The clock is at the middle of the spine. Scan pins of the west partitions
# and the front-end chain go west of it, those of the east partitions east,
# each chain's input beside its output.
set spine_middle [expr {$die_width / 2}]
place_south clk $spine_middle 1
place_south [list rst_n scan_en scan_mode] [expr {$spine_middle + $::pins(group_gap)}] 1

set scan_in  [lreverse [bus_bits scan_in]]
set scan_out [lreverse [bus_bits scan_out]]
set west_scan {}
set east_scan {}
foreach chain {0 1 2 3 4 5 12 13 14 15 16 17 24} {
    lappend west_scan [lindex $scan_in $chain] [lindex $scan_out $chain]
}
foreach chain {6 7 8 9 10 11 18 19 20 21 22 23} {
    lappend east_scan [lindex $scan_in $chain] [lindex $scan_out $chain]
}

# Each group starts beside the bank above it, clear of its write pins.
set corr_master [[[ord::get_db_block] findInst u_corr0] getMaster]
set spine_west  [expr {double([$corr_master getWidth]) / $units}]
set spine_east  [expr {$die_width - $spine_west}]
place_south $west_scan [expr {$spine_west + 200.0}] -1
place_south $east_scan [expr {$spine_east - 200.0}] 1
