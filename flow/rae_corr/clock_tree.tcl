# ============================================================================
# clock_tree.tcl -- correlator partition tree trim after clock tree synthesis
# ============================================================================

set block [ord::get_db_block]

proc tree_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [$driver getInst]
}

proc is_clock_buffer {inst} {
    return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}

proc clock_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc mean_arrival {insts} {
    set total 0.0
    foreach inst $insts {
        set total [expr {$total + [clock_arrival $inst]}]
    }
    return [expr {$total / [llength $insts]}]
}

# first cell above a clock pin that is not a clock buffer, empty at the port
proc tree_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [tree_driver $net]] ne "" && [is_clock_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
    }
    return $driver
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Registers on branch nets
# ----------------------------------------------------------------------------

# A register left on a branch net that feeds several leaf buffers sees the
# whole branch's load and length. One such register reached 211 ps of clock
# slew at the typical corner after routing, so each is moved to the output
# of the nearest leaf buffer on its branch.
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set buffers {}
    set registers {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[is_clock_buffer $inst]} {
            lappend buffers $inst
        } elseif {[is_register $inst]} {
            lappend registers $inst
        }
    }
    if {[llength $buffers] < 3} {
        continue
    }
    foreach register $registers {
        lassign [$register getLocation] x y
        set nearest ""
        foreach buffer $buffers {
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $buffer
                set best $distance
            }
        }
        set clock_pin [$register findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [[$nearest findITerm X] getNet]
        incr moved
        utl::info FLW 931 "[$register getName] moved from branch [$net getName] to [$nearest getName]"
    }
}
utl::info FLW 932 "$moved registers moved off branch nets"

# ----------------------------------------------------------------------------
# Clock gates of port registers
# ----------------------------------------------------------------------------

# The tree builder balances the root gate's tree with the clock gates as its
# sinks, in steps of one delay buffer (0.2 to 0.4 ns at the slow corner). In
# run C6 it left the dump output gate behind four such buffers, so the dump
# port registers were clocked 0.48 ns after the mean of all registers, and
# the lane gates, whose state registers take rst_n, from 0.30 ns before the
# mean to 0.33 ns after it. A gate whose port registers lie more than 0.15 ns
# from the mean is moved to the tap of the root gate's tree that brings them
# nearest the mean, no more than 100 um further away than its present driver.
# The registers stay behind their own gate.
set registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        lappend registers $inst
    }
}

set root_gate ""
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && [tree_source $inst] eq ""} {
        set root_gate $inst
    }
}
if {$root_gate eq ""} {
    utl::error FLW 935 "no clock gate found at the clock pin"
}

# port registers
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk scan_en scan_mode}} {
        continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[is_register $inst] && $inst ni $port_registers} {
            lappend port_registers $inst
        }
    }
}
foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[is_register $inst] && $inst ni $port_registers} {
            lappend port_registers $inst
        }
    }
}

set port_gates [dict create]
foreach inst $port_registers {
    set gate [tree_source $inst]
    if {$gate ne "" && $gate ne $root_gate && [is_clock_gate $gate]} {
        dict lappend port_gates $gate $inst
    }
}
utl::info FLW 939 "[llength $port_registers] port registers, [dict size $port_gates] clock gates below the root gate above them"

# taps: every buffer between the root gate and a clock gate
set taps [list $root_gate]
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] || $inst eq $root_gate} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [tree_driver $net]] ne "" && [is_clock_buffer $driver] && $driver ni $taps} {
        lappend taps $driver
        set net [[$driver findITerm A] getNet]
    }
}

proc tap_arrival {inst} {
    set output [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]
    return [get_property [get_pins [$inst getName]/$output] arrival_max_rise]
}

proc tap_net {inst} {
    set output [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]
    return [[$inst findITerm $output] getNet]
}

# A move loads its new tap and shifts the gates below that tap, so the gates
# are judged again after each pass, and a move must gain 50 ps.
set micron [$block getDefUnits]
set reach [dict create]
foreach gate [dict keys $port_gates] {
    set driver [tree_driver [[$gate findITerm CLK] getNet]]
    dict set reach $gate [expr {[distance $gate $driver] + 100 * $micron}]
}
for {set pass 1} {$pass <= 3} {incr pass} {
    set moves 0
    dict for {gate members} $port_gates {
        set offset [expr {[mean_arrival $members] - [mean_arrival $registers]}]
        if {abs($offset) <= 0.15} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        set driver [tree_driver [$clock_pin getNet]]
        set best $driver
        set best_offset [expr {abs($offset) - 0.05}]
        foreach tap $taps {
            if {[distance $gate $tap] > [dict get $reach $gate]} {
                continue
            }
            set predicted [expr {$offset + [tap_arrival $tap] - [tap_arrival $driver]}]
            if {abs($predicted) < $best_offset} {
                set best $tap
                set best_offset [expr {abs($predicted)}]
            }
        }
        if {$best eq $driver} {
            continue
        }
        $clock_pin disconnect
        $clock_pin connect [tap_net $best]

        # delay buffers left without load
        while {[is_clock_buffer $driver] && [[tap_net $driver] getITerms] eq [list [$driver findITerm X]]} {
            set output_net [tap_net $driver]
            set input_net [[$driver findITerm A] getNet]
            set taps [lsearch -all -inline -not -exact $taps $driver]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $output_net
            set driver [tree_driver $input_net]
        }
        estimate_parasitics -placement
        incr moves
        utl::info FLW 940 [format "pass %d: %s moved to %s, port registers from %+.3f to %+.3f ns against the mean" \
            $pass [$gate getName] [$best getName] $offset [expr {[mean_arrival $members] - [mean_arrival $registers]}]]
    }
    if {!$moves} {
        break
    }
}

# ----------------------------------------------------------------------------
# Register branches of the clock pin and the root gate
# ----------------------------------------------------------------------------

# The registers on the ungated branch (ld_run_pin and root_enable, both port
# registers) are balanced by the tree builder against the deepest leaves,
# three gate levels below the root gate, so they were clocked 0.46 to 0.55 ns
# after the mean of all registers at the slow corner. The 128 registers of
# the root gate's own branch, all of them port registers, wait behind a chain
# of eight delay buffers for the same reason (0.22 ns after the mean in run
# C6). Delay buffers are taken off each branch, nearest the root first, until
# its registers are within half a buffer of the mean.
set branch_registers [dict create ungated {} root {}]
set branch_chains [dict create ungated {} root {}]
foreach inst $registers {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [tree_driver $net]] ne "" && [is_clock_buffer $driver]} {
        set path [linsert $path 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq ""} {
        set branch ungated
    } elseif {$driver eq $root_gate} {
        set branch root
    } else {
        continue
    }
    dict lappend branch_registers $branch $inst
    set chain [dict get $branch_chains $branch]
    foreach buffer $path {
        if {[string match delaybuf_* [$buffer getName]] && $buffer ni $chain} {
            lappend chain $buffer
        }
    }
    dict set branch_chains $branch $chain
}

proc arrival_offset {members registers} {
    set mean [mean_arrival $registers]
    set late 0.0
    foreach inst $members {
        set late [expr {max($late, [clock_arrival $inst])}]
    }
    return [list $mean [expr {$late - $mean}]]
}

foreach branch {ungated root} {
    set members [dict get $branch_registers $branch]
    set delay_chain [dict get $branch_chains $branch]
    if {![llength $members]} {
        continue
    }
    lassign [arrival_offset $members $registers] mean offset
    utl::info FLW 933 [format "%s branch registers %d, %.3f ns from the mean %.3f ns, %d delay buffers" \
        $branch [llength $members] $offset $mean [llength $delay_chain]]

    while {[llength $delay_chain]} {
        set buffer [lindex $delay_chain 0]
        set input_net  [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm X] getNet]
        set step [expr {[get_property [get_pins [$buffer getName]/X] arrival_max_rise] \
            - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
        if {$offset < $step / 2} {
            break
        }
        foreach term [$output_net getITerms] {
            if {[$term getInst] ne $buffer} {
                $term disconnect
                $term connect $input_net
            }
        }
        set name [$buffer getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        set delay_chain [lrange $delay_chain 1 end]
        estimate_parasitics -placement
        lassign [arrival_offset $members $registers] mean offset
        utl::info FLW 934 [format "%s removed, %s branch registers now %.3f ns from the mean" $name $branch $offset]
    }
}
