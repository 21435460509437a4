# ============================================================================
# closure_buffers.tcl -- buffers that diodes and repair_design cannot replace
# ============================================================================

# Two kinds of miss survive the closure's diodes and repair_design, as run
# T18's sign-off showed:
#
# - Antenna on met5. The top layer joins the whole net, driver included,
#   so a jumper cannot help, and each diode raises the met5 limit by only
#   174 (the kit's rule rises 400 per um2 of diffusion). _00506_ ran 731 um
#   of met5 over a partition into a scan flip-flop's D pin (0.159 um2 of
#   gate) at a ratio of 11088 against 6782. A buffer at the gate, whose
#   input has a larger gate area, takes the long wire instead, and its own
#   short output net holds the old gate.
# - Slew on long routed nets. repair_design sizes and buffers by the
#   Steiner estimate, but the nets that crossed the SRAM column detoured
#   through the channels between banks, mostly on met1 and met2 (net3041:
#   3,012 um routed in a box 880 um wide, 4.5 ns at ss behind a buf_16).
#   A buffer halfway from the driver to the loads splits such a net.
#
# Both kinds of buffer are set dont_touch, so that the timing repair that
# follows neither removes nor resizes them.

# Antenna gates by net and layer, from a check_antennas report of the
# routed wires. Returns a dict: net -> list of {pin layer ratio required}.
proc closure_antenna_misses {report} {
    set misses [dict create]
    set channel [open $report]
    set net ""
    set pin ""
    set layer ""
    set ratio ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
        } elseif {[regexp {^\s*Partial area ratio:\s+([0-9.eE+-]+)} $line -> ratio]} {
        } elseif {[regexp {^\s*Required ratio:\s+([0-9.eE+-]+).*VIOLATED} $line -> required]} {
            if {$net eq "" || $pin eq "" || $ratio eq ""} {
                close $channel
                utl::error FLW 924 "antenna report $report: a violation without its net, pin or ratio"
            }
            dict lappend misses $net [list $pin $layer $ratio $required]
        }
    }
    close $channel
    return $misses
}

# The odb terminal of a pin as a report names it: check_antennas gives the
# database's names (brackets escaped), the timer's reports the netlist's.
proc closure_report_iterm {block name} {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        return NULL
    }
    return [sta::sta_to_db_pin $pin]
}

proc closure_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The sta pin of an odb terminal.
proc closure_sta_pin {iterm} {
    return [sta::find_pin [closure_pin_name $iterm]]
}

# insert_buffer appends a number to the name that it is given.
proc closure_insert_buffer {net_name loads cell x y kind} {
    set pins {}
    foreach iterm $loads {
        lappend pins [closure_sta_pin $iterm]
    }
    # With one load, insert_buffer takes the net from the pin (RSZ-0069).
    set net_option [expr {[llength $pins] > 1 ? [list -net [get_nets $net_name]] : {}}]
    set result [insert_buffer -buffer_cell $cell {*}$net_option -load_pins $pins \
                    -location [list $x $y] -buffer_name $kind -net_name ${kind}_net]
    set inst NULL
    if {$result ne "" && $result ne "NULL"} {
        set inst [sta::sta_to_db_inst $result]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 925 "$kind on $net_name was not inserted"
    }
    closure_connect_supplies $inst
    $inst setDoNotTouch 1
    return $inst
}

# global_connect skips a dont_touch cell (ODB-0383), so each buffer's
# supply pins are joined to the level's supplies before it is marked: run
# T18b's first finish left the 56 buffers of its two rounds with all four
# supply pins unconnected.
proc closure_connect_supplies {inst} {
    set block [ord::get_db_block]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} {
            continue
        }
        set net [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
        if {$net eq "NULL"} {
            utl::error FLW 947 "no supply net for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        $iterm connect $net
    }
}

# Every dont_touch cell with a supply pin left open, joined as above.
# Returns the number of cells joined.
proc closure_connect_marked_supplies {block} {
    set joined 0
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch]} {
            continue
        }
        set open 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                set open 1
            }
        }
        if {$open} {
            $inst setDoNotTouch 0
            closure_connect_supplies $inst
            $inst setDoNotTouch 1
            incr joined
        }
    }
    return $joined
}

# A buffer in front of the gates that break the antenna rule on the routed
# wires where diodes cannot mend it: on met5, or on a net that carried a
# diode before the round's own diodes (given in diode_nets). On run T18's
# routed top two rounds of diodes had left 68 nets over the rule
# (repair_antennas skips a net that has diodes, GRT-0243), and on met5 no
# diode can serve. A first round leaves the other nets to its diodes: run
# T19's first round, with a buffer on every net over the rule, would have
# put 694 buffers in beside 2,488 diodes. The buffer's gate area is chosen
# to bring the worst ratio under 80% of the limit for an old gate of 0.25
# um2 (the kit's sdfxtp_1 D pin has 0.159, an SRAM pin's run-time view 0.06).
proc closure_diode_nets {block} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    return $nets
}

proc closure_antenna_buffers {block report diode_nets} {
    set cells {
        sky130_fd_sc_hd__buf_4  0.2475
        sky130_fd_sc_hd__buf_8  0.7425
        sky130_fd_sc_hd__buf_12 0.99
        sky130_fd_sc_hd__buf_16 1.485
    }
    set units [$block getDbUnitsPerMicron]
    set inserted {}
    set misses [closure_antenna_misses $report]
    dict for {net_name pins} $misses {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            utl::error FLW 926 "antenna report names net $net_name, which the database lacks"
        }
        set met5 0
        set by_pin [dict create]
        foreach miss $pins {
            lassign $miss pin layer ratio required
            if {$layer eq "met5"} {
                set met5 1
            }
            set factor [expr {$ratio / max($required, 1e-3)}]
            if {![dict exists $by_pin $pin] || [dict get $by_pin $pin] < $factor} {
                dict set by_pin $pin $factor
            }
        }
        if {!$met5 && ![dict exists $diode_nets $net_name]} {
            continue
        }
        set loads {}
        set worst 0
        foreach pin [dict keys $by_pin] {
            set iterm [closure_report_iterm $block $pin]
            if {$iterm eq "NULL"} {
                utl::error FLW 927 "antenna report names pin $pin, which the database lacks"
            }
            lappend loads $iterm
            set worst [expr {max($worst, [dict get $by_pin $pin])}]
        }
        set need [expr {0.25 * $worst / 0.8}]
        set chosen ""
        foreach {cell area} $cells {
            set chosen $cell
            if {$area >= $need} {
                break
            }
        }
        set first [lindex $loads 0]
        lassign [$first getAvgXY] found x y
        if {!$found} {
            set box [[$first getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lassign [closure_outside_macros $block $x $y] x y
        set inst [closure_insert_buffer [$net getName] $loads $chosen \
                      [expr {double($x) / $units}] [expr {double($y) / $units}] antenna_buffer]
        lappend inserted [$inst getName]
        utl::info FLW 928 [format "antenna buffer %s (%s) on %s before %d gate(s), ratio %.2f times the limit%s" \
                               [$inst getName] $chosen [$net getName] [llength $loads] $worst \
                               [expr {$met5 ? " on met5" : ", a net with diodes"}]]
    }
    return $inserted
}

# A point inside a macro moves to the nearest point 5 um outside it, so
# that the legalizer finds rows near the buffer.
proc closure_outside_macros {block x y} {
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set moves [list \
            [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
            [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
            [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
            [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# Nets whose loads see a slew over the limit on the parasitics read,
# driven from further than reach_um (driver to the loads' centre), get a
# buf_8 halfway (kept out of the macros), driving every load.
proc closure_slew_buffers {block reach_um} {
    set units [$block getDbUnitsPerMicron]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            continue
        }
        set iterm [closure_report_iterm $block $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        dict set nets [$net getName] $net
    }
    set inserted {}
    dict for {name net} $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        if {!$found} {
            continue
        }
        set lx 0
        set ly 0
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            set lx [expr {$lx + ([$box xMin] + [$box xMax]) / 2.0}]
            set ly [expr {$ly + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set lx [expr {$lx / [llength $loads]}]
        set ly [expr {$ly / [llength $loads]}]
        set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / $units}]
        if {$distance < $reach_um} {
            continue
        }
        lassign [closure_outside_macros $block [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]] x y
        # A net at a do-not-touch cell (an antenna buffer of the same round)
        # takes no buffer: run T19's second round stopped on RSZ-3006 at
        # net454. Such a net is left to the design repair and named.
        if {[catch {closure_insert_buffer $name $loads sky130_fd_sc_hd__buf_8 \
                        [expr {$x / $units}] [expr {$y / $units}] slew_buffer} inst]} {
            utl::warn FLW 922 "slew buffer on $name not inserted ($inst)"
            continue
        }
        lappend inserted [$inst getName]
        utl::info FLW 929 [format "slew buffer %s on %s, %d loads %.0f um from the driver" \
                               [$inst getName] $name [llength $loads] $distance]
    }
    return $inserted
}
