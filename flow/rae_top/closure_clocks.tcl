# ============================================================================
# closure_clocks.tcl -- port-register clocks in the top's closure stage
# ============================================================================

# Sourced by flow/common/closure.tcl with the routed top's extracted
# parasitics read. Sign-off holds every register on a port path within
# 0.5 ns of the mean clock arrival of all the top's registers, at every
# corner. The tree step (clock_tree.tcl) aims at this on placement
# estimates, and in runs T13 and T14 left port registers from 0.5 ns before
# to 1.2 ns after that mean: the late ones hang below the distant-sink and
# pad buffers of the tree step, three or four buffer levels below a gate.
# Here the arrivals are the extracted ones at the slow corner, and each
# port register outside a window of 0.4 ns about the mean is moved as an
# engineering change on the clock tree:
#
#   * the late port registers of one leaf net get a branch of their own, a
#     new clock buffer at the driver of an earlier net of their own gating
#     domain (below the same clock gate, or ungated), driving only them;
#   * the early ones of one leaf net get a chain of clock buffers between
#     the net and their pins, one for each step of a buffer's delay.
#
# A register never leaves its gating domain, so no clock gate is added to
# or taken from any register. On run T15's clock-tree database, with
# placement estimates, the branches took the 87 of 339 port registers that
# lay outside the window (up to 1.22 ns after the mean) to at most 0.49 ns
# after it. The nets whose pins changed are returned, to be routed again
# with the closure's other changes.

set ::clock_window   0.40
set ::clock_reach_um 700.0
# A gate moves for its port registers only where their middle lies at
# least this far after the mean (see closure_clock_repair).
set ::clock_gate_offset 0.15

proc clock_pin_of {term} {
    return [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc clock_arrival {term} {
    return [get_property [clock_pin_of $term] arrival_max_rise]
}

proc clock_is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkdlybuf|dlygate)} [[$inst getMaster] getName]]
}

proc clock_is_repeater {inst} {
    return [regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkdlybuf|dlygate)} [[$inst getMaster] getName]]
}

proc clock_is_gate {inst} {
    return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}

proc clock_is_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__s?df} [[$inst getMaster] getName]]
}

proc clock_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return ""
}

proc clock_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# A later closure round finds the names of the earlier ones taken, and
# dbInst_create returned NULL for clkskew_0 in a trial of T18's second
# round, so each new clock buffer and its net take the first free index.
proc clock_buffer {master prefix} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    return [list $buffer $output]
}

proc clock_xy {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# The root net of a net's gating domain: up through buffers to a clock
# gate's output or to the clock port's net. Only non-inverting buffers are
# followed, so every net of a domain has the root's polarity; a net below
# an inverter has no domain here ("").
proc clock_domain_root {net} {
    while {1} {
        set driver [clock_driver $net]
        if {$driver ne "" && [clock_is_buffer [$driver getInst]] && ![clock_is_repeater [$driver getInst]]} {
            return ""
        }
        if {$driver eq "" || ![clock_is_repeater [$driver getInst]]} {
            return $net
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
}

# Nets of a domain, through non-inverting buffers only.
proc clock_domain_nets {root} {
    set nets  [list $root]
    set queue [list $root]
    set seen  [dict create [$root getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal] || ![clock_is_repeater [$term getInst]]} {
                continue
            }
            set next [clock_output [$term getInst]]
            if {$next ne "" && ![dict exists $seen [$next getName]]} {
                dict set seen [$next getName] 1
                lappend nets $next
                lappend queue $next
            }
        }
    }
    return $nets
}

# Every register clock pin on the clk tree, through buffers and gates.
proc clock_registers {} {
    set pins  {}
    set root  [[[ord::get_db_block] findBTerm clk] getNet]
    set queue [list $root]
    set seen  [dict create [$root getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[clock_is_buffer $inst] || [clock_is_gate $inst]} {
                if {[clock_is_gate $inst] && [[$term getMTerm] getName] ne "CLK"} {
                    continue
                }
                set next [clock_output $inst]
                if {$next ne "" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            } elseif {[clock_is_flop $inst] && [[$term getMTerm] getName] eq "CLK"} {
                lappend pins $term
            }
        }
    }
    return $pins
}

# Registers on paths from and to the data ports, in func with the test
# ports held, as the tree step finds them (clock_tree.tcl, port_clock_pins).
proc clock_port_registers {} {
    set test_ports [get_ports {scan_en scan_mode}]
    set_case_analysis 0 $test_ports
    set names [dict create]
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [get_property $path endpoint_clock]
        if {$clock ne "NULL" && [get_name $clock] eq "clk"} {
            dict set names "[get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK" 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1000] {
        set clock [get_property $path startpoint_clock]
        if {$clock ne "NULL" && [get_name $clock] eq "clk"} {
            dict set names "[get_full_name [get_cells -of_objects [get_property $path startpoint]]]/CLK" 1
        }
    }
    unset_case_analysis $test_ports
    return $names
}

# Mean of all registers and the port registers' arrivals.
proc clock_survey {} {
    set registers [clock_registers]
    set total 0.0
    foreach term $registers {
        set total [expr {$total + [clock_arrival $term]}]
    }
    set mean [expr {$total / [llength $registers]}]
    set ports [clock_port_registers]
    set rows {}
    foreach term $registers {
        if {[dict exists $ports [get_full_name [clock_pin_of $term]]]} {
            lappend rows [list $term [clock_arrival $term]]
        }
    }
    return [list $mean $rows]
}

proc clock_report {label mean rows} {
    set arrivals [lsort -real [lmap row $rows {lindex $row 1}]]
    set outside 0
    foreach arrival $arrivals {
        if {abs($arrival - $mean) > $::clock_window} {
            incr outside
        }
    }
    utl::info FLW 984 [format "%s: %d port registers from %.3f to %.3f ns, mean of all registers %.3f ns, %d outside +/-%.2f ns" \
        $label [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean $outside $::clock_window]
    return $outside
}

# How many port registers lie outside the window.
proc closure_clock_check {} {
    lassign [clock_survey] mean rows
    set ::clock_mean $mean
    set ::clock_rows $rows
    return [clock_report "port-register clocks" $mean $rows]
}

# A late group of register clock pins (the late port registers of one leaf
# net) gets a branch of its own: a new clock buffer at the driver of an
# earlier net of the group's gating domain, driving only the group. The
# buffer sits at that driver, so the earlier net gains no wire and its
# other registers keep their arrival. The group is expected at the net's
# driver output, plus the buffer's delay, plus 0.4 ps a micron from there
# to the group's middle; the net that brings it nearest the mean within
# 0.25 ns, and within reach, is taken.
set ::clock_branch_delay 0.30

# A branch whose group lies more than 150 um from its buffer gets a relay:
# a second clkbuf_16 at the group's middle drives the group, and the branch
# buffer (clkbuf_16) drives the wire to it. Run T18b's sign-off read 203 ps
# of clock-pin slew at tt (limit 150 ps) on clkbranch_net_17, a clkbuf_8
# at its earlier net's driver driving four port registers 500 um away, and
# 159 to 175 ps on three more branches of 460 to 640 um.
set ::clock_relay_um    150.0
set ::clock_relay_delay 0.25

proc clock_group_middle {pins} {
    set sx 0.0
    set sy 0.0
    foreach term $pins {
        lassign [clock_xy $term] px py
        set sx [expr {$sx + $px}]
        set sy [expr {$sy + $py}]
    }
    return [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
}

# The expected arrival of a group hung on a new branch from a net's driver.
proc clock_branch_expected {driver x y} {
    lassign [clock_xy $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    set expected [expr {[clock_arrival $driver] + $::clock_branch_delay + 0.0004 * $distance}]
    if {$distance > $::clock_relay_um} {
        set expected [expr {$expected + $::clock_relay_delay}]
    }
    return [list $expected $distance]
}

# The branch itself: a buffer at the driver of NET, and a relay at the
# group's middle where the group is far; the group's pins move to the last.
proc clock_make_branch {net driver pins x y distance} {
    set block  [ord::get_db_block]
    set units  [$block getDbUnitsPerMicron]
    set relay  [expr {$distance > $::clock_relay_um}]
    set master [[ord::get_db] findMaster [expr {$relay ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}]]
    lassign [clock_buffer $master clkbranch] buffer output
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set changed [list $net $output]
    if {$relay} {
        lassign [clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clkrelay] second last
        $last setSigType CLOCK
        [$second findITerm A] connect $output
        [$second findITerm X] connect $last
        $second setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
        $second setPlacementStatus PLACED
        lappend changed $last
        set output $last
    }
    foreach term $pins {
        lappend changed [$term getNet]
        $term disconnect
        $term connect $output
    }
    return $changed
}

proc clock_branch {pins domain_root mean index} {
    if {$domain_root eq ""} {
        return ""
    }
    lassign [clock_group_middle $pins] x y
    set best ""
    set best_score 1e9
    foreach net [clock_domain_nets $domain_root] {
        set driver [clock_driver $net]
        if {$driver eq ""} {
            continue
        }
        lassign [clock_branch_expected $driver $x $y] expected distance
        if {$distance > $::clock_reach_um} {
            continue
        }
        if {abs($expected - $mean) > 0.25} {
            continue
        }
        set score [expr {abs($expected - $mean) + 0.0003 * $distance}]
        if {$score < $best_score} {
            set best [list $net $driver $distance]
            set best_score $score
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best net driver distance
    return [clock_make_branch $net $driver $pins $x $y $distance]
}

proc closure_clock_repair {} {
    set block [ord::get_db_block]
    set mean  $::clock_mean
    set rerouted [dict create]
    set early_nets [dict create]
    set late_nets  [dict create]
    set branches 0
    set moved_pins 0
    set unplaced 0

    # Port registers behind a clock gate move with the gate: where the
    # gated domain's port registers are late as a group, the gate's CLK
    # input takes a branch from an earlier net of the gate's own domain,
    # by the group's offset from the mean (the middle of its earliest and
    # latest arrival). A gated net has no earlier net of its own domain,
    # so the branch step below cannot move such a register: on run T21r6
    # the 11 port registers behind u_result.u_queue.u_control_gate lay up
    # to 1.30 ns after the mean at ss, the gate's own clock 0.6 ns late
    # through the register tree's delay chain and three distant-sink
    # buffers, and sign-off read 1.299 ns of port-register skew against
    # 0.5 ns. The gated registers off the port paths move with them.
    set gate_rows [dict create]
    foreach row $::clock_rows {
        lassign $row term arrival
        set root [clock_domain_root [$term getNet]]
        if {$root eq ""} {
            continue
        }
        set driver [clock_driver $root]
        if {$driver ne "" && [clock_is_gate [$driver getInst]]} {
            dict lappend gate_rows [[$driver getInst] getName] $row
        }
    }
    set gates_moved 0
    set gates_left  0
    set handled [dict create]
    dict for {gate_name rows} $gate_rows {
        set arrivals [lmap row $rows {lindex $row 1}]
        set latest   [tcl::mathfunc::max {*}$arrivals]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set offset   [expr {($latest + $earliest) / 2.0 - $mean}]
        if {$latest <= $mean + $::clock_window || $offset < $::clock_gate_offset} {
            continue
        }
        set gate   [$block findInst $gate_name]
        set clk    [$gate findITerm CLK]
        set parent [clock_domain_root [$clk getNet]]
        set target [expr {[clock_arrival $clk] - $offset}]
        set changed [clock_branch [list $clk] $parent $target $branches]
        if {$changed eq ""} {
            utl::info FLW 1001 [format "%s: %d port registers %.3f ns after the mean, no earlier net for its clock within %.0f um" \
                $gate_name [llength $rows] $offset $::clock_reach_um]
            incr gates_left
            continue
        }
        utl::info FLW 1002 [format "%s: clock input moved %.3f ns earlier for its %d port registers (%.3f to %.3f ns, mean %.3f ns)" \
            $gate_name $offset [llength $rows] $earliest $latest $mean]
        foreach net $changed {
            dict set rerouted [$net getName] 1
        }
        foreach row $rows {
            dict set handled [get_full_name [clock_pin_of [lindex $row 0]]] 1
        }
        incr branches
        incr gates_moved
    }
    utl::info FLW 1003 "clock gates moved for their port registers: $gates_moved, $gates_left without an earlier net"

    foreach row $::clock_rows {
        lassign $row term arrival
        if {[dict exists $handled [get_full_name [clock_pin_of $term]]]} {
            continue
        }
        set name [[$term getNet] getName]
        if {$arrival < $mean - $::clock_window} {
            dict lappend early_nets $name [list $term $arrival]
        } elseif {$arrival > $mean + $::clock_window} {
            dict lappend late_nets $name $term
        }
    }

    dict for {name pins} $late_nets {
        set root [clock_domain_root [$block findNet $name]]
        set changed [clock_branch $pins $root $mean $branches]
        if {$changed eq ""} {
            incr unplaced [llength $pins]
            continue
        }
        foreach net $changed {
            dict set rerouted [$net getName] 1
        }
        incr branches
        incr moved_pins [llength $pins]
    }

    # Early pins get clock buffers: one chain per leaf net, for the pins
    # that are early on it, its length from the earliest of them. The
    # chain's last buffer drives all those pins and is a clkbuf_8: with a
    # clkbuf_2 there, run T21's sign-off read 423.6 ps at tt (against 150
    # ps) on 168 clock pins below 18 chains of its second round, up to 18
    # registers on one (clkskew_181); the closure's clock slew plan runs
    # before this step, so it never saw them.
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
    set last_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
    set step   0.30
    set count  0
    dict for {name pins} $early_nets {
        set net [$block findNet $name]
        set earliest [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
        set wanted [expr {max(1, int(round(($mean - $earliest) / $step)))}]
        set sx 0.0
        set sy 0.0
        foreach pin $pins {
            lassign [clock_xy [lindex $pin 0]] px py
            set sx [expr {$sx + $px}]
            set sy [expr {$sy + $py}]
        }
        set units [$block getDbUnitsPerMicron]
        set cx [expr {int($sx / [llength $pins] * $units)}]
        set cy [expr {int($sy / [llength $pins] * $units)}]
        set input $net
        for {set i 0} {$i < $wanted} {incr i} {
            lassign [clock_buffer [expr {$i == $wanted - 1 ? $last_master : $master}] clkskew] buffer output
            $output setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm X] connect $output
            $buffer setLocation $cx $cy
            $buffer setPlacementStatus PLACED
            set input $output
            incr count
        }
        foreach pin $pins {
            set term [lindex $pin 0]
            $term disconnect
            $term connect $input
        }
        dict set rerouted $name 1
    }
    # A port gate that the tree step left driving its registers directly
    # (clock_tree.tcl, FLW-0975) can spread them over 200 um: in run T15a
    # the queue's control gate (sdlclkp_4) drove 17 registers over 199 by
    # 193 um, and sign-off read 427 ps of clock slew at tt against 150 ps,
    # on 45 pins. Such a gate gets a clkbuf_16 at its output for its
    # registers, where it drives more than 8 or spans more than 100 um.
    set slew_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set slew_buffers 0
    foreach inst [$block getInsts] {
        if {![clock_is_gate $inst]} {
            continue
        }
        set net [clock_output $inst]
        if {$net eq ""} {
            continue
        }
        set sinks {}
        set xs {}
        set ys {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [clock_is_flop [$term getInst]]} {
                lappend sinks $term
                lassign [clock_xy $term] px py
                lappend xs $px
                lappend ys $py
            }
        }
        if {[llength $sinks] == 0} {
            continue
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $sinks] <= 8 && $span <= 100.0} {
            continue
        }
        lassign [clock_buffer $slew_master clkslew] buffer output
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        foreach term $sinks {
            $term disconnect
            $term connect $output
        }
        dict set rerouted [$net getName] 1
        dict set rerouted [$output getName] 1
        incr slew_buffers
    }
    utl::info FLW 996 "gated clock nets given a buffer for their slew: $slew_buffers"

    global_connect
    utl::info FLW 985 [format "port-register clocks: %d late registers on %d new branches, %d without an earlier net within %.0f um, %d clock buffers on %d early leaf nets" \
        $moved_pins $branches $unplaced $::clock_reach_um $count [dict size $early_nets]]
    return [dict keys $rerouted]
}

# ----------------------------------------------------------------------------
# Weak and long clock nets
# ----------------------------------------------------------------------------

# Run T17c's sign-off read clock-pin slew over 150 ps at tt on 42 register
# pins, below clkbuf_2 pad and skew buffers that drive up to ten registers
# over 110 um and below a branch buffer (clkbuf_8) 681 um from its
# registers, and up to 2.2 ns at tt where a later pass of the tree step
# took a pad buffer's net as the tap of a sink 1,100 um away. A clock net
# whose sinks see more than 0.22 ns at ss (about 150 ps at tt) and whose
# driver is a buffer smaller than clkbuf_16 gets a clkbuf_16 in the
# driver's place. Where a clkbuf_16 already drives and its sinks see more
# than 1.0 ns, the sinks beyond 300 um get a clkbuf_16 of their own, half
# way between the driver and their middle. Both change the arrival on
# those branches, so the port registers are surveyed after them.
set ::clock_slew_limit  0.23
set ::clock_long_limit  1.0
set ::clock_long_reach  300.0

proc clock_sink_slew {net} {
    set worst 0.0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set pin [clock_pin_of $term]
        if {$pin eq "" || $pin eq "NULL"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# A clock net whose register sinks lie more than 150 um from its driver
# gets a relay at their middle (kind relay), whatever the driver's
# strength; a clkbuf_16 whose registers spread about it has them shared
# between two clkbuf_16 at the middles of their halves (kind halve). Run
# T18b's sign-off read 153 to 157 ps at tt on the sixteen registers of
# clkslew_net_0, which a clkbuf_16 at the result queue's control gate
# drives over 200 by 190 um. Clock nets with any other sink (a gate, a
# buffer, a macro or a partition) keep their kinds of before.
proc clock_flop_sinks {net} {
    set flops {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[string match sky130_fd_sc_hd__diode* [[$inst getMaster] getName]]} {
            continue
        }
        if {![clock_is_flop $inst]} {
            return ""
        }
        lappend flops $term
    }
    return $flops
}

# Planned repairs, by kind: {size INST}, {split NET}, {relay NET} or
# {halve NET}.
proc closure_clock_slew_plan {} {
    set plan {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [clock_driver $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__clkbuf_(\d+)$} $master match strength]} {
            continue
        }
        set slew [clock_sink_slew $net]
        if {$slew <= $::clock_slew_limit} {
            continue
        }
        set flops [clock_flop_sinks $net]
        set distance 0.0
        if {[llength $flops]} {
            lassign [clock_group_middle $flops] x y
            lassign [clock_xy $driver] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        }
        if {[llength $flops] && $distance > $::clock_relay_um} {
            lappend plan [list relay $net $slew]
        } elseif {$strength < 16} {
            lappend plan [list size $inst $slew]
        } elseif {$slew > $::clock_long_limit} {
            lappend plan [list split $net $slew]
        } elseif {[llength $flops] > 1} {
            lappend plan [list halve $net $slew]
        }
    }
    return $plan
}

proc closure_clock_slew_repair {plan} {
    set block  [ord::get_db_block]
    set strong [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set units  [$block getDbUnitsPerMicron]
    set rerouted [dict create]
    set sized 0
    set split 0
    set relayed 0
    set halved 0
    foreach item $plan {
        lassign $item kind object slew
        if {$kind eq "size"} {
            $object swapMaster $strong
            dict set rerouted [[clock_output $object] getName] 1
            foreach term [$object getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    dict set rerouted [[$term getNet] getName] 1
                }
            }
            incr sized
            continue
        }
        set net $object
        if {$kind eq "relay" || $kind eq "halve"} {
            set flops [clock_flop_sinks $net]
            if {[llength $flops] == 0} {
                continue
            }
            if {$kind eq "relay"} {
                set groups [list $flops]
                set driver [[clock_driver $net] getInst]
                if {[[$driver getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
                    $driver swapMaster $strong
                    foreach term [$driver getITerms] {
                        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                            dict set rerouted [[$term getNet] getName] 1
                        }
                    }
                }
                incr relayed
            } else {
                set xs [lmap term $flops {lindex [clock_xy $term] 0}]
                set ys [lmap term $flops {lindex [clock_xy $term] 1}]
                set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
                set order [lsort -real -index 1 [lmap term $flops {list $term [lindex [clock_xy $term] $axis]}]]
                set half [expr {[llength $order] / 2}]
                set groups [list [lmap row [lrange $order 0 [expr {$half - 1}]] {lindex $row 0}] \
                                 [lmap row [lrange $order $half end] {lindex $row 0}]]
                incr halved
            }
            foreach group $groups {
                lassign [clock_group_middle $group] gx gy
                lassign [clock_buffer $strong clkrelay] buffer output
                $output setSigType CLOCK
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $output
                $buffer setLocation [expr {int($gx * $units)}] [expr {int($gy * $units)}]
                $buffer setPlacementStatus PLACED
                foreach term $group {
                    $term disconnect
                    $term connect $output
                }
                dict set rerouted [$output getName] 1
            }
            dict set rerouted [$net getName] 1
            continue
        }
        lassign [clock_xy [clock_driver $net]] dx dy
        set far {}
        set sx 0.0
        set sy 0.0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            lassign [clock_xy $term] px py
            if {abs($px - $dx) + abs($py - $dy) > $::clock_long_reach} {
                lappend far $term
                set sx [expr {$sx + $px}]
                set sy [expr {$sy + $py}]
            }
        }
        if {![llength $far]} {
            continue
        }
        set mx [expr {($dx + $sx / [llength $far]) / 2}]
        set my [expr {($dy + $sy / [llength $far]) / 2}]
        lassign [clock_buffer $strong clklong] buffer output
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {int($mx * $units)}] [expr {int($my * $units)}]
        $buffer setPlacementStatus PLACED
        foreach term $far {
            $term disconnect
            $term connect $output
        }
        dict set rerouted [$net getName] 1
        dict set rerouted [$output getName] 1
        incr split
    }
    global_connect
    utl::info FLW 914 "weak and long clock nets: $sized drivers sized to clkbuf_16, $split nets split"
    utl::info FLW 950 "clock nets over the sink slew limit: $relayed relayed to their registers, $halved shared between two buffers"
    return [dict keys $rerouted]
}

# ----------------------------------------------------------------------------
# Useful skew on the launch of a failing path
# ----------------------------------------------------------------------------

# Run T18b's sign-off missed setup on two paths that the timing repair
# could not shorten: the lane scheduler's clock-gate enable, launched by
# u_sched.lane_active[23] at 8.47 ns at ss through 8.9 ns of wire and
# logic across the spine (-0.099 ns), and sel_lane[1] to four load-phase
# registers (-0.024 to -0.036 ns), whose launch clock arrives 1.3 ns after
# the capture clock. Each register that launches a failing path in func
# at ss, and is no port register, moves to a new branch of an earlier net
# of its own gating domain, so that its clock comes earlier by the miss
# and 50 ps, by at most 0.35 ns, where every path into it keeps 100 ps more
# than the move. Paths out of it lose as much hold, which the hold repair
# that follows sees.
set ::clock_skew_most   0.35
set ::clock_skew_keep   0.10
# At most 20 launch registers move in one round, those of the worst paths
# first, so that the hold repair behind them stays small.
set ::clock_skew_count  20

# {term move most name slack} for each launch register to move.
proc closure_clock_skew_plan {} {
    set ports [clock_port_registers]
    closure_constraints func
    # The launch registers by name first: a pin's slack read while paths
    # are held stopped OpenSTA (an out-of-range path arc) in a trial.
    set starts {}
    set seen [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [get_property $path startpoint_clock]
        if {$clock eq "NULL" || [get_name $clock] ne "clk"} {
            continue
        }
        set cell [get_cells -of_objects [get_property $path startpoint]]
        set name [get_full_name $cell]
        if {![dict exists $seen $name]} {
            dict set seen $name 1
            lappend starts [list $cell $name [get_property $path slack]]
        }
    }
    set plan {}
    foreach row [lsort -real -index 2 $starts] {
        if {[llength $plan] >= $::clock_skew_count} {
            break
        }
        lassign $row cell name slack
        if {[dict exists $ports "$name/CLK"]} {
            utl::info FLW 930 [format "useful skew: %s launches a %.3f ns miss but is a port register: not moved" $name $slack]
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || ![clock_is_flop $inst]} {
            continue
        }
        set term [$inst findITerm CLK]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            continue
        }
        # The least setup slack of the paths into the register.
        set into 1e9
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "CLK"} {
                continue
            }
            set pin_slack [get_property $pin slack_max]
            if {[string is double -strict $pin_slack] && $pin_slack < $into} {
                set into $pin_slack
            }
        }
        set need [expr {-$slack + 0.05}]
        set most [expr {min($::clock_skew_most, $into - $::clock_skew_keep)}]
        if {$most < $need / 2} {
            utl::info FLW 930 [format "useful skew: %s launches a %.3f ns miss, but paths into it keep %.3f ns: not moved" $name $slack $into]
            continue
        }
        utl::info FLW 930 [format "useful skew: %s launches a %.3f ns miss, paths into it keep %.3f ns: to move by %.3f ns" \
            $name $slack $into [expr {min($need, $most)}]]
        lappend plan [list $term [expr {min($need, $most)}] $most $name $slack]
    }
    closure_constraints flow
    return $plan
}

# The register TERM, alone on a relay's net, joins the relay's input net;
# the relay and its net go, and the relay net's diodes follow the register.
# Returns the names of the nets to route again, or none where the relay's
# input comes too early or not early enough.
proc clock_skew_unrelay {term arrival move most name slack} {
    set block [ord::get_db_block]
    set net   [$term getNet]
    set relay [[clock_driver $net] getInst]
    if {![string match clkrelay_* [$relay getName]]} {
        utl::info FLW 930 [format "useful skew: %s is alone on its branch of an earlier round: not moved again" $name]
        return {}
    }
    set input [$relay findITerm A]
    set expected [clock_arrival $input]
    if {$expected > $arrival - $move / 2 || $expected < $arrival - $most} {
        utl::info FLW 930 [format "useful skew: %s at %.3f ns, its relay's input at %.3f ns: not moved" $name $arrival $expected]
        return {}
    }
    set upper [$input getNet]
    set others {}
    foreach other [$net getITerms] {
        if {$other ne $term && [$other isInputSignal]} {
            lappend others $other
        }
    }
    foreach other [concat [list $term] $others] {
        $other disconnect
        $other connect $upper
    }
    foreach other [$relay getITerms] {
        if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
            $other disconnect
        }
    }
    set old_net [$net getName]
    odb::dbInst_destroy $relay
    odb::dbNet_destroy $net
    utl::info FLW 949 [format "useful skew: %s (launches %.3f ns) from %.3f to %.3f ns, its relay of an earlier round taken out" \
        $name $slack $arrival $expected]
    return [list [$upper getName]]
}

proc closure_clock_skew_repair {plan} {
    set changed [dict create]
    set moved 0
    foreach row $plan {
        lassign $row term move most name slack
        set arrival [clock_arrival $term]
        set target  [expr {$arrival - $move}]
        set root [clock_domain_root [$term getNet]]
        if {$root eq ""} {
            continue
        }
        lassign [clock_xy $term] x y
        # A register alone below a relay of an earlier round moves to the
        # relay's input net, whose arrival is read, not estimated, and the
        # relay goes; it never gets a second estimated branch. Run T18c's
        # seventh round hung u_sched.lane_active[23], on its relay of the
        # round before at 8.345 ns, on a new branch expected at 8.30 ns,
        # and extraction read 8.452 ns.
        set own [clock_driver [$term getNet]]
        if {$own ne "" && [regexp {^clk(relay|branch)_} [[$own getInst] getName]]
            && [llength [clock_flop_sinks [$term getNet]]] == 1} {
            set changed_nets [clock_skew_unrelay $term $arrival $move $most $name $slack]
            foreach changed_net $changed_nets {
                dict set changed $changed_net 1
            }
            if {[llength $changed_nets]} {
                incr moved
            }
            continue
        }
        set best ""
        set best_score 1e9
        foreach net [clock_domain_nets $root] {
            set driver [clock_driver $net]
            if {$driver eq "" || $net eq [$term getNet]} {
                continue
            }
            lassign [clock_branch_expected $driver $x $y] expected distance
            if {$distance > $::clock_reach_um} {
                continue
            }
            # Earlier by half the move at least, and by no more than allowed.
            if {$expected > $arrival - $move / 2 || $expected < $arrival - $most} {
                continue
            }
            set score [expr {abs($expected - $target) + 0.0003 * $distance}]
            if {$score < $best_score} {
                set best [list $net $driver $distance $expected]
                set best_score $score
            }
        }
        if {$best eq ""} {
            utl::info FLW 930 [format "useful skew: no earlier net for %s (%.3f ns, wanted %.3f ns)" $name $arrival $target]
            continue
        }
        lassign $best net driver distance expected
        foreach changed_net [clock_make_branch $net $driver [list $term] $x $y $distance] {
            dict set changed [$changed_net getName] 1
        }
        utl::info FLW 949 [format "useful skew: %s (launches %.3f ns) from %.3f to about %.3f ns, on a branch of %s" \
            $name $slack $arrival $expected [$net getName]]
        incr moved
    }
    global_connect
    utl::info FLW 949 "useful skew: $moved launch registers moved earlier"
    return [dict keys $changed]
}
