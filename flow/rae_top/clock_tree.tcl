# ============================================================================
# clock_tree.tcl -- top clock tree adjustments after tree synthesis
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Ungated clock nets
# ----------------------------------------------------------------------------

# Nets reached from the clk port through buffers and inverters only. A net
# that drives a flip-flop or a clock gate is a leaf of the register tree.
proc ungated_leaves {port} {
    set leaves {}
    set queue  [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf  0
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} {
                continue
            }
            set master [[[$term getInst] getMaster] getName]
            if {[regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv)_} $master]} {
                foreach other [[$term getInst] getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend queue [$other getNet]
                    }
                }
            } elseif {[regexp {^sky130_fd_sc_hd__(s?df|sdlclkp|dlclkp)} $master]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_xy {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [[$term getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each parked pin joins the nearest ungated leaf, so the SRAM is clocked
# with the registers at its pins rather than ahead of them.
set leaves {}
foreach net [ungated_leaves clk] {
    set xy [net_driver_xy $net]
    if {[llength $xy]} {
        lappend leaves [list $net {*}$xy]
    }
}
if {![llength $leaves]} {
    utl::error FLW 962 "no ungated leaf of clk found for the SRAM clock pins"
}

foreach term $::sram_clock_terms {
    set pin   [$term getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set parked [$term getNet]
    $term disconnect
    odb::dbNet_destroy $parked
    $term connect $best
    utl::info FLW 963 [format "%s/%s on %s, %.0f um from its driver" \
        [[$term getInst] getName] [[$term getMTerm] getName] [$best getName] \
        [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# The tree's root buffer stands at the middle of its sinks, above the lowest
# bank, and the clk port, at the middle of the south edge under that bank,
# drove 0.25 pF round it from its buf_2 model driver: 1.9 ns of slew at the
# port against the SDC's 1.5 ns (run T8, global-route parasitics). A
# clkbuf_16 next to each clock port now takes that wire. It comes ahead of
# the balance below, since it moved the partitions' clock pins by 1.33 ns
# and the units' registers by 0.9 to 1.5 ns (trial on run T13's placement).
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set site_width    [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height    [[[lindex [$block getRows] 0] getSite] getHeight]
set die           [$block getDieArea]
foreach port {clk fe_clk} {
    # The port's net keeps the port's name, as the netlist writer needs;
    # the tree's loads move to a net of their own behind the buffer (run T8
    # moved the port instead, and its netlist tied the port to the buffer's
    # output).
    set port_net [[$block findBTerm $port] getNet]
    set tree_net [odb::dbNet_create $block "${port}_buffered"]
    $tree_net setSigType CLOCK
    foreach term [$port_net getITerms] {
        $term disconnect
        $term connect $tree_net
    }
    set inst [odb::dbInst_create $block $buffer_master "${port}_port_buffer"]
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $tree_net
    set bterm [$block findBTerm $port]
    # inside the core beside the pin; the legalizer after this hook moves
    # it onto a free site
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$die xMin] + 2 * $row_height), [$die xMax] - 2 * $row_height - [$buffer_master getWidth])}]
    set y [expr {min(max([$box yMin], [$die yMin] + $row_height), [$die yMax] - 2 * $row_height)}]
    set x [expr {$x - $x % $site_width}]
    set y [expr {$y - $y % $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    utl::info FLW 967 [format "%s: port buffer %s at (%.1f, %.1f) um" $port [$inst getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
global_connect

# ----------------------------------------------------------------------------
# Distant sinks
# ----------------------------------------------------------------------------

# Leaf nets of the gated trees spanned up to 400 um and nets of the ungated
# register tree up to 1,600 um, and their clock pins saw up to 2.8 ns of
# slew against 150 ps at tt (run T9, global-route parasitics). Where a sink
# lies more than 80 um from its driver in either direction, the net's
# sinks are gathered into groups of that reach, and each group gets a
# buffer of its own at its middle. The legalizer after this hook puts the
# buffers on free sites.
proc term_arrival {term} {
    set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

proc is_tree_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkdlybuf|dlygate)} [[$inst getMaster] getName]]
}

proc is_clocked {inst} {
    return [regexp {^sky130_fd_sc_hd__(s?df|s?dlx|dlx)|^sky130_sram_} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return ""
}

# nets below a net through buffers, the clock pins of registers there, and
# whether a partition is clocked there
proc cone {net} {
    set nets  [list $net]
    set sinks {}
    set corr  0
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue   [lrange $queue 1 end]
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[is_tree_buffer $inst]} {
                set next [output_net $inst]
                if {$next ne "" && [lsearch -exact $nets $next] < 0} {
                    lappend nets  $next
                    lappend queue $next
                }
            } elseif {[is_clocked $inst]} {
                lappend sinks $term
            } elseif {[[$inst getMaster] getName] eq "rae_corr"} {
                set corr 1
            }
        }
    }
    return [list $nets $sinks $corr]
}

proc split_distant_sinks {} {
    set block      [ord::get_db_block]
    set far_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set reach      [expr {80 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set far_nets   0
    set first      $::far_index
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [dict exists $::flat_nets [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set far  {}
        set near {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            if {[is_tree_buffer [$term getInst]]} {
                continue
            }
            lassign [$term getAvgXY] found x y
            if {!$found} {
                lassign [[$term getInst] getLocation] x y
            }
            set sink [list $term $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
            if {abs($x - $driver_x) > $reach || abs($y - $driver_y) > $reach} {
                lappend far $sink
            } else {
                lappend near $sink
            }
        }
        if {![llength $far]} {
            continue
        }
        incr far_nets

        # The near registers would still see the long net's slew, so they
        # get a buffer too, and every register keeps the same depth.
        set far [concat [lsort -real -decreasing -index 3 $far] $near]
        while {[llength $far]} {
            lassign [lindex $far 0] seed seed_x seed_y
            set group {}
            set rest  {}
            foreach sink $far {
                lassign $sink term x y
                if {abs($x - $seed_x) <= $reach && abs($y - $seed_y) <= $reach} {
                    lappend group $sink
                } else {
                    lappend rest $sink
                }
            }
            set far $rest
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                lassign $sink term x y
                incr sum_x $x
                incr sum_y $y
            }
            set buffer [odb::dbInst_create $block $far_master "clkfar_$::far_index"]
            set output [odb::dbNet_create $block "clkfar_net_$::far_index"]
            $output setSigType CLOCK
            incr ::far_index
            foreach sink $group {
                set term [lindex $sink 0]
                $term disconnect
                $term connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
        }
    }
    utl::info FLW 970 "distant sinks: [expr {$::far_index - $first}] buffers on $far_nets clock nets"
}

# Tree buffers are left out of every pass. Run T12 counted them in the
# first one, which put a buffer at each level of the ungated register
# tree's H-tree and clocked its registers 3 ns late.
set ::far_index 0
set ::flat_nets [dict create]
split_distant_sinks

# ----------------------------------------------------------------------------
# Target arrival
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set_propagated_clock [all_clocks]

set corr_lib ""
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    if {[string match *rae_corr_slow.lib $lib]} {
        set corr_lib $lib
    }
}
set file [open $corr_lib]
set text [read $file]
close $file
if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    utl::error FLW 964 "no max_clock_tree_path in $corr_lib"
}

# mean register arrival inside the partitions, and each partition's figure
proc partition_target {insertion} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "rae_corr"} {
            lappend arrivals [expr {[term_arrival [$inst findITerm clk]] + $insertion}]
        }
    }
    if {[llength $arrivals] != 4} {
        utl::error FLW 965 "subtree balance: found [llength $arrivals] partitions"
    }
    return [list [expr {[tcl::mathop::+ {*}$arrivals] / 4.0}] $arrivals]
}

# ----------------------------------------------------------------------------
# Register tree delay
# ----------------------------------------------------------------------------

# The tree builder gives the ungated registers a tree of their own (clk_regs)
# and matches its root, not its leaves, to the partitions' insertion delay
# through a chain of delay buffers. In run T13 that root was clocked at
# 6.40 ns and its registers 1.8 to 2.2 ns later, at 8.1 to 8.6 ns at ss
# against 6.4 ns for the partitions' registers, and the register port's pin
# registers set the top's port skew. Buffers of the chain are taken out,
# nearest the port first, where they stand packed as pure delay, until the
# tree's mean register arrival is within half a buffer of the target.
set register_root [$block findNet clk_regs]
if {$register_root eq "NULL"} {
    utl::error FLW 971 "no register tree (clk_regs) from the tree builder"
}
set register_sinks [lindex [cone $register_root] 1]

set delay_chain {}
set net $register_root
while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
        break
    }
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr loads
        }
    }
    if {$loads != 1} {
        break
    }
    set delay_chain [linsert $delay_chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
}
# the buffer that drives clk_regs stays as the tree's root
set delay_chain [lrange $delay_chain 0 end-1]

proc register_offset {sinks insertion} {
    set total 0.0
    foreach term $sinks {
        set total [expr {$total + [term_arrival $term]}]
    }
    return [expr {$total / [llength $sinks] - [lindex [partition_target $insertion] 0]}]
}

estimate_parasitics -placement
set offset [register_offset $register_sinks $insertion]
utl::info FLW 972 [format "register tree: %d registers %.2f ns after the target, %d delay buffers ahead of its root" \
    [llength $register_sinks] $offset [llength $delay_chain]]
foreach buffer $delay_chain {
    set input_net  [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm X] getNet]
    set step [expr {[term_arrival [$buffer findITerm X]] - [term_arrival [$buffer findITerm A]]}]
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
    estimate_parasitics -placement
    set offset [register_offset $register_sinks $insertion]
    utl::info FLW 973 [format "%s removed, register tree now %.2f ns after the target" $name $offset]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Clock pins of the clk registers and gates on paths from and to the top's
# data ports, by the name the timer gives them. Sign-off holds these within
# 0.5 ns of their mean. The flow leaves the test ports free, which opens a
# path from rst_n through the reset bypass to every register, so the query
# is made in func with both held at 0.
proc port_clock_pins {} {
    set test_ports [get_ports {scan_en scan_mode}]
    set_case_analysis 0 $test_ports
    set cells {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [get_property $path endpoint_clock]
        if {$clock ne "NULL" && [get_name $clock] eq "clk"} {
            lappend cells [get_cells -of_objects [get_property $path endpoint]]
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1000] {
        set clock [get_property $path startpoint_clock]
        if {$clock ne "NULL" && [get_name $clock] eq "clk"} {
            lappend cells [get_cells -of_objects [get_property $path startpoint]]
        }
    }
    unset_case_analysis $test_ports

    set pins [dict create]
    foreach cell $cells {
        set pin [get_pins -quiet "[get_full_name $cell]/CLK"]
        if {$pin ne "" && ![string match u_corr* [get_full_name $cell]]} {
            dict set pins [get_full_name $pin] 1
        }
    }
    return $pins
}

proc is_port_pin {term} {
    set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    return [dict exists $::port_pins [get_full_name $pin]]
}

estimate_parasitics -placement
set ::port_pins [port_clock_pins]
utl::info FLW 974 "[dict size $::port_pins] clock pins of port registers and gates"

# A gate whose enable comes from a port is itself a port register, and in
# run T13 its registers were clocked 1.7 ns after it (u_result's queue gate,
# behind a buffer level and the distant-sink buffers). Such a gate drives
# its registers directly, so the two lie about one gate delay apart, and
# its net is left out of the distant-sink step.
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    if {![is_port_pin [$inst findITerm CLK]]} {
        continue
    }
    set gated [output_net $inst]
    lassign [cone $gated] nets sinks corr
    foreach sink $sinks {
        if {[$sink getNet] ne $gated} {
            $sink disconnect
            $sink connect $gated
        }
    }
    dict set ::flat_nets [$gated getName] 1
    utl::info FLW 975 "[$inst getName]: [llength $sinks] registers on its output"
}

# ----------------------------------------------------------------------------
# Subtree balance
# ----------------------------------------------------------------------------

# The tree builder balances each gated subtree on its own. In run T9 the
# units' registers were clocked between 6.2 and 7.9 ns at ss (placement
# parasitics), the partitions' registers at 6.2 ns, and hold repair put
# delay cells of 1.3 ns at the outputs of the early registers, which then
# missed setup. Each clock gate, and each buffer of the ungated tree that
# drives registers, is moved to the tap of the ungated tree that clocks its
# registers nearest the partitions' mean register arrival (clock pin arrival
# plus the max_clock_tree_path of the partition's slow view), within 600 um
# and where that gains at least 0.25 ns. Hold is repaired after.
#
# Where the nearest tap is early, the node takes it with clock buffers
# ahead of it at the node, each worth 0.22 ns at ss (clkbuf_2 into one
# clock pin, measured in a trial on run T13's placement), which places a
# node more exactly than a distant tap.
set ::pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set ::pad_step   0.22
set ::pad_index  0

proc balance_subtrees {insertion} {
    set block [ord::get_db_block]
    estimate_parasitics -placement

    lassign [partition_target $insertion] target arrivals

    # taps: nets of the ungated tree below the port buffer, with the arrival at
    # their driver's output
    set ungated [lindex [cone [[$block findBTerm clk] getNet]] 0]

    # nodes: gates and SRAM clock pins on the ungated tree, and its buffers
    # that drive registers
    set nodes {}
    foreach net $ungated {
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
                lappend nodes $term
            } elseif {[string match sky130_sram_* $master]} {
                lappend nodes $term
            } elseif {[is_tree_buffer $inst]} {
                set out [output_net $inst]
                if {$out eq ""} {
                    continue
                }
                foreach sink [$out getITerms] {
                    if {[$sink isInputSignal] && [is_clocked [$sink getInst]]} {
                        lappend nodes $term
                        break
                    }
                }
            }
        }
    }

    set below [dict create]
    set plans {}
    foreach term $nodes {
        set inst [$term getInst]
        if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
            lappend plans [list $term $target 1 0]
            continue
        }
        lassign [cone [output_net $inst]] nets sinks corr
        if {![llength $sinks] || $corr} {
            continue
        }
        foreach net $nets {
            dict set below [$net getName] 1
        }
        # A node that clocks port registers is placed for those alone, and a
        # gate whose enable comes from a port counts its own pin among them.
        set ports {}
        foreach sink $sinks {
            if {[is_port_pin $sink]} {
                lappend ports $sink
            }
        }
        if {[is_port_pin $term]} {
            lappend ports $term
        }
        set measured [expr {[llength $ports] ? $ports : $sinks}]
        set sum 0.0
        foreach sink $measured {
            set sum [expr {$sum + [term_arrival $sink]}]
        }
        set offset [expr {$sum / [llength $measured] - [term_arrival $term]}]
        lappend plans [list $term [expr {$target - $offset}] [llength $sinks] [llength $ports]]
    }

    # A pad buffer's net is no tap: in run T17 later passes hung sinks up
    # to 1,100 um away on clkbuf_2 pads, which sign-off read at 3.8 ns of
    # slew at ss.
    set taps {}
    foreach net $ungated {
        if {[dict exists $below [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] getMaster] eq $::pad_master} {
            continue
        }
        lappend taps [list $net [term_arrival $driver] {*}[[$driver getInst] getLocation]]
    }

    set units  [[ord::get_db_tech] getDbUnitsPerMicron]
    set far_delay 0.30
    set moved  0
    set kept   0
    set loads  [dict create]
    foreach plan $plans {
        lassign $plan term wanted count ports
        set inst [$term getInst]
        set now  [term_arrival $term]

        # Port nodes are placed more finely and may reach further, since
        # the register port's pins stand 800 um from the nearest early tap.
        set gain  [expr {$ports ? 0.15 : 0.25}]
        set reach [expr {$ports ? 900 : 600}]
        if {abs($now - $wanted) <= $gain} {
            continue
        }
        # Each 100 um of new wire counts as 50 ps of error. A tap beyond
        # 80 um adds the buffer that the next step gives the node (about
        # 0.3 ns at ss) and the long wire's delay and slew at its input,
        # which came to about 0.3 ns at 500 um in a trial on run T9.
        lassign [$inst getLocation] node_x node_y
        set best ""
        foreach tap $taps {
            lassign $tap net arrival x y
            set distance [expr {(abs($x - $node_x) + abs($y - $node_y)) / double($units)}]
            if {$distance > $reach} {
                continue
            }
            if {[dict exists $loads [$net getName]] && [dict get $loads [$net getName]] >= 6} {
                continue
            }
            if {abs($x - $node_x) > 80 * $units || abs($y - $node_y) > 80 * $units} {
                set arrival [expr {$arrival + $far_delay + 0.0006 * $distance}]
            }
            set pad 0
            if {$arrival < $wanted - $::pad_step / 2} {
                set pad [expr {min(6, round(($wanted - $arrival) / $::pad_step))}]
                set arrival [expr {$arrival + $pad * $::pad_step}]
            }
            set score [expr {abs($arrival - $wanted) + $distance / 2000.0 + 0.02 * $pad}]
            if {$best eq "" || $score < $best_score} {
                set best $net
                set best_score $score
                set best_distance $distance
                set best_arrival $arrival
                set best_pad $pad
            }
        }
        if {$best eq "" || abs($now - $wanted) - abs($best_arrival - $wanted) < $gain} {
            incr kept
            continue
        }
        $term disconnect
        dict incr loads [$best getName]
        set source $best
        for {set i 0} {$i < $best_pad} {incr i} {
            set buffer [odb::dbInst_create $block $::pad_master "clkpad_$::pad_index"]
            set output [odb::dbNet_create $block "clkpad_net_$::pad_index"]
            $output setSigType CLOCK
            incr ::pad_index
            [$buffer findITerm A] connect $source
            [$buffer findITerm X] connect $output
            $buffer setLocation $node_x $node_y
            $buffer setPlacementStatus PLACED
            set source $output
        }
        $term connect $source
        incr moved
        utl::info FLW 966 [format "%s (%d registers, %d at ports) to %s, %.0f um, %d pad buffers: %.2f ns for %.2f ns, was %.2f ns" \
            [$inst getName] $count $ports [$best getName] $best_distance $best_pad $best_arrival $wanted $now]
    }

    # buffers left without loads go, up their chains
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![is_tree_buffer $inst]} {
                continue
            }
            set out [output_net $inst]
            if {$out eq "" || [$out getSigType] ne "CLOCK"} {
                continue
            }
            set used 0
            foreach sink [$out getITerms] {
                if {[$sink isInputSignal]} {
                    set used 1
                    break
                }
            }
            if {$used || [llength [$out getBTerms]]} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            incr removed
            set again 1
        }
    }
    utl::info FLW 969 [format "partition clock pins at %s ns" [lmap arrival $arrivals {format %.2f [expr {$arrival - $insertion}]}]]
    utl::info FLW 968 [format "subtree balance: target %.2f ns, %d moved, %d without a tap, %d idle buffers removed" \
        $target $moved $kept $removed]
}

# Later passes correct what the earlier ones' wire estimates missed.
foreach pass {1 2 3} {
    balance_subtrees $insertion
    split_distant_sinks
}

# ----------------------------------------------------------------------------
# Early port registers
# ----------------------------------------------------------------------------

# Sign-off measures port registers from the mean arrival of all the top's
# own registers. After the balance, port registers still lay between 5.6
# and 7.6 ns in a trial on run T13's placement, where small groups on
# distant-sink buffers came early and no tap fitted. Each leaf net whose
# port registers lie more than 0.15 ns ahead of that mean gets clock
# buffers ahead of its driver, at the driver, one per step of the first
# one's measured delay.
proc register_mean {} {
    set total 0.0
    set count 0
    set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
    set seen  [dict create]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            if {[is_tree_buffer $inst] || [string match sky130_fd_sc_hd__sdlclkp_* $master]} {
                set next [output_net $inst]
                if {$next ne "" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            } elseif {[string match sky130_fd_sc_hd__*df* $master]} {
                set total [expr {$total + [term_arrival $term]}]
                incr count
            }
        }
    }
    return [expr {$total / $count}]
}

# Leaf nets with port registers, and their mean arrival. A gate that is a
# port register counts at the middle between its own pin and its
# registers, which follow it on a net of their own.
proc port_arrivals {} {
    set rows {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [dict exists $::flat_nets [$net getName]]} {
            continue
        }
        set ports {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal] || ![is_port_pin $term]} {
                continue
            }
            set arrival [term_arrival $term]
            set gated [output_net [$term getInst]]
            if {$gated ne "" && [dict exists $::flat_nets [$gated getName]]} {
                set below {}
                foreach sink [$gated getITerms] {
                    if {[$sink isInputSignal] && [is_port_pin $sink]} {
                        lappend below [term_arrival $sink]
                    }
                }
                if {[llength $below]} {
                    set arrival [expr {($arrival + [tcl::mathop::+ {*}$below] / [llength $below]) / 2}]
                }
            }
            lappend ports $arrival
        }
        if {[llength $ports]} {
            lappend rows [list $net [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}] [llength $ports]]
        }
    }
    return $rows
}

# median, earliest and latest arrival over every port register
proc port_spread {} {
    set all {}
    foreach name [dict keys $::port_pins] {
        lappend all [get_property [sta::find_pin $name] arrival_max_rise]
    }
    set all [lsort -real $all]
    return [list [lindex $all [expr {[llength $all] / 2}]] [lindex $all 0] [lindex $all end]]
}

estimate_parasitics -placement
set rows [port_arrivals]
lassign [port_spread] median earliest latest
utl::info FLW 976 [format "port registers: median %.2f ns, from %.2f to %.2f ns" $median $earliest $latest]

set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set step   0.0
set delays 0
set port_target [register_mean]
utl::info FLW 978 [format "port register target %.2f ns, the mean of the top's registers" $port_target]
# delay already added above a net, since one leaf net can lie below another
set added_above [dict create]
foreach row [lsort -real -index 1 $rows] {
    lassign $row net mean count
    if {[dict exists $added_above [$net getName]]} {
        set mean [expr {$mean + [dict get $added_above [$net getName]]}]
    }
    if {$mean > $port_target - 0.15} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    set input  [expr {[string match sky130_fd_sc_hd__sdlclkp_* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set term   [$driver findITerm $input]
    set added 0
    set wanted 1
    while {$added < $wanted} {
        set buffer [odb::dbInst_create $block $delay_master "clkport_$delays"]
        set output [odb::dbNet_create $block "clkport_net_$delays"]
        $output setSigType CLOCK
        incr delays
        incr added
        [$buffer findITerm A] connect [$term getNet]
        $term disconnect
        $term connect $output
        [$buffer findITerm X] connect $output
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        if {$step == 0} {
            estimate_parasitics -placement
            set step [expr {[term_arrival [$buffer findITerm X]] - [term_arrival [$buffer findITerm A]]}]
            utl::info FLW 977 [format "clock buffer step %.2f ns" $step]
        }
        set wanted [expr {max(1, round(($port_target - $mean) / $step))}]
    }
    foreach below [lindex [cone $net] 0] {
        dict incr added_above [$below getName] 0
        dict set added_above [$below getName] [expr {[dict get $added_above [$below getName]] + $added * $step}]
    }
}

estimate_parasitics -placement
lassign [port_spread] median earliest latest
utl::info FLW 976 [format "port registers: median %.2f ns, from %.2f to %.2f ns, %d clock buffers added" \
    $median $earliest $latest $delays]
