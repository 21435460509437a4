# ============================================================================
# pins.tcl -- correlator partition pin plan, west edge
# ============================================================================

# Every signal pin is on the west edge, so the copies mirrored about the y
# axis at the top present the same plan toward the spine. Pins sit on met3
# tracks, four tracks apart, with the clock at the middle of the edge.

# Hooks are sourced inside a procedure, so shared settings live in ::pins.
set units       [[ord::get_db_tech] getDbUnitsPerMicron]
set die_height  [expr {double([[[ord::get_db_block] getDieArea] dy]) / $units}]
set group_gap   [expr {8 * 0.68}]
array set ::pins {track_pitch 0.68 track_start 0.34 pin_pitch 2.72 group_gap 5.44}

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
        utl::error FLW 971 "pin plan: no bus $name"
    }
    return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

proc track_y {y} {
    set start $::pins(track_start)
    set pitch $::pins(track_pitch)
    return [expr {$start + round(($y - $start) / $pitch) * $pitch}]
}

# Places pins one pitch apart from y in the given direction, and returns
# the y past the group.
proc place_group {pins y direction} {
    set pin_pitch $::pins(pin_pitch)
    set group_gap $::pins(group_gap)
    foreach pin $pins {
        place_pin -pin_name $pin -layer met3 -location [list 0 [track_y $y]] \
            -pin_size {1.2 0.3} -force_to_die_boundary
        set y [expr {$y + $direction * $pin_pitch}]
    }
    return [expr {$y + $direction * ($group_gap - $pin_pitch)}]
}

# ----------------------------------------------------------------------------
# Clock and reset
# ----------------------------------------------------------------------------

set middle [expr {$die_height / 2}]
place_group clk $middle 1

# ----------------------------------------------------------------------------
# Dump, northward from the clock
# ----------------------------------------------------------------------------

set y [expr {$middle + $group_gap}]
set y [place_group [list dmp_ready dmp_valid dmp_first] $y 1]
set y [place_group [concat [bus_bits dmp_lane] [bus_bits dmp_tap] [bus_bits dmp_slot]] $y 1]
set y [place_group [bus_bits dmp_i] $y 1]
set y [place_group [bus_bits dmp_q] $y 1]

# ----------------------------------------------------------------------------
# Reset, samples, lane load and scan, southward from the clock
# ----------------------------------------------------------------------------

set y [expr {$middle - $group_gap}]
set y [place_group rst_n $y -1]
set y [place_group [concat smp_valid smp_epoch [bus_bits smp_i] [bus_bits smp_q]] $y -1]
set y [place_group [concat ld_run ld_valid [bus_bits ld_lane]] $y -1]
set y [place_group [bus_bits ld_data] $y -1]

set scan_pins [list scan_en scan_mode]
foreach scan_in [lreverse [bus_bits scan_in]] scan_out [lreverse [bus_bits scan_out]] {
    lappend scan_pins $scan_in $scan_out
}
set y [place_group $scan_pins $y -1]
