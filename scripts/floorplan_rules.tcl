# ============================================================================
# floorplan_rules.tcl -- floorplan, pin and scan rules of a placed level
# ============================================================================

set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL floorplan_rules: $message"
}

proc figure {name value} {
    puts [format "FIGURE %-32s %s" $name $value]
}

proc stop {message} {
    puts "FAIL floorplan_rules: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# The side was set from the trial netlist with scan area added and rounded
# up to a whole 10 um, and one 10 um step moves utilization by about 1.6
# points. The floorplan netlist also differs from the trial one by the flow's
# tie cells and clock gates. Two points either side of 52% covers both.
set utilization_target     52.0
set utilization_tolerance  2.0
set square_tolerance_um    0.01
set edge_tolerance_um      1.0
# Pins sit on routing tracks, so the clock pin may be a few tracks off the
# exact middle of the edge.
set clock_offset_pct       2.0
set top_ratio              1.3
set top_ratio_tolerance    0.005
set channel_max_um         30.0
set chain_max_flops        1200
set partition_chains       6
set top_chains             25

array set routing_layers {
    rae_corr {met1 met4}
    rae_top  {met1 met5}
}
set partition_supply_layer met4

array set top_pin_edges {
    fe_clk     west
    fe_rst_n   west
    smp_*      west
    seed_*     west
    res_*      east
    reg_*      east
    clk        south
    rst_n      south
    scan_*     south
}

# north and south partition of each column
set top_columns {u_corr0 u_corr2 u_corr1 u_corr3}

array set top_orientations {
    u_corr0 MY
    u_corr1 R0
    u_corr2 MY
    u_corr3 R0
}
set sram_orientation R0
set sram_count       6
set bank_master      sky130_sram_2kbyte_1rw1r_32x512_8
set bank_count       4

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set level [setting RULES_LEVEL ""]
if {$level ni {rae_corr rae_top}} {
    stop "RULES_LEVEL must be rae_corr or rae_top, not '$level'"
}
set db_path [setting RULES_DB ""]
if {$db_path eq "" || ![file readable $db_path]} {
    stop "database not found: '$db_path' (set RULES_DB)"
}
set config [setting RULES_CONFIG flow/$level/config.mk]
if {![file readable $config]} {
    stop "flow settings not found: $config"
}

read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    stop "$db_path does not hold $level"
}
set dbu [$block getDbUnitsPerMicron]
puts "level $level, database $db_path, settings $config"

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# The level's settings are read through make, so that included files and
# defaults count as the flow sees them.
set settings_target "checks_print_settings:\n\t@echo MIN_ROUTING_LAYER=\$(MIN_ROUTING_LAYER)\n\t@echo MAX_ROUTING_LAYER=\$(MAX_ROUTING_LAYER)\n"
if {[catch {exec make -s --no-print-directory -f $config -f - checks_print_settings << $settings_target} settings_text]} {
    stop "could not read settings from $config: $settings_text"
}
array set flow_setting {}
foreach line [split $settings_text "\n"] {
    if {[regexp {^(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)=(\S*)$} $line -> key value]} {
        set flow_setting($key) $value
    }
}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists flow_setting($key)] || $flow_setting($key) eq ""} {
        stop "$config sets no $key"
    }
}
lassign $routing_layers($level) min_layer max_layer
figure routing_layers "$flow_setting(MIN_ROUTING_LAYER)-$flow_setting(MAX_ROUTING_LAYER)"
if {$flow_setting(MIN_ROUTING_LAYER) ne $min_layer || $flow_setting(MAX_ROUTING_LAYER) ne $max_layer} {
    fail "routing layers are $flow_setting(MIN_ROUTING_LAYER) to $flow_setting(MAX_ROUTING_LAYER), expected $min_layer to $max_layer"
}

set tech [ord::get_db_tech]
set max_routing_level [[$tech findLayer $max_layer] getRoutingLevel]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
figure die_width_um  [format %.3f $die_width]
figure die_height_um [format %.3f $die_height]

if {$level eq "rae_corr"} {
    if {abs($die_width - $die_height) > $square_tolerance_um} {
        fail [format "outline %.3f x %.3f um is not square" $die_width $die_height]
    }
} else {
    set ratio [expr {$die_width / $die_height}]
    figure aspect_ratio [format %.4f $ratio]
    if {abs($ratio - $top_ratio) > $top_ratio * $top_ratio_tolerance} {
        fail [format "outline ratio %.4f, expected %.2f:1 wider than tall" $ratio $top_ratio]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
    global dbu
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    return $boxes
}

proc pin_edge {box} {
    global die_x0 die_y0 die_x1 die_y1 edge_tolerance_um
    lassign $box layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set distances [list west [expr {abs($x - $die_x0)}] east [expr {abs($die_x1 - $x)}] \
                        south [expr {abs($y - $die_y0)}] north [expr {abs($die_y1 - $y)}]]
    set best none
    set best_distance 1e12
    foreach {edge distance} $distances {
        if {$distance < $best_distance} {
            set best $edge
            set best_distance $distance
        }
    }
    if {$best_distance > $edge_tolerance_um} {
        return inside
    }
    return $best
}

set signal_pins 0
set supply_pins 0
set edge_count(west)  0
set edge_count(east)  0
set edge_count(south) 0
set edge_count(north) 0
foreach bterm [$block getBTerms] {
    set name  [$bterm getName]
    set boxes [pin_box $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        if {$level eq "rae_corr"} {
            if {[llength $boxes] == 0} {
                fail "supply pin $name has no shape"
            }
            set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
            set others [lsearch -all -inline -not -exact $layers $partition_supply_layer]
            if {[llength $others] > 0} {
                fail "supply pin $name has shapes on [join $others {, }], expected $partition_supply_layer only"
            }
        }
        continue
    }
    incr signal_pins
    if {[llength $boxes] == 0} {
        fail "pin $name is not placed"
        continue
    }
    if {$level eq "rae_corr"} {
        set wanted west
    } else {
        set wanted ""
        foreach {pattern edge} [array get top_pin_edges] {
            if {[string match $pattern $name] && [string length $pattern] > [string length $wanted]} {
                set wanted $edge
            }
        }
        if {$wanted eq ""} {
            fail "pin $name has no edge in the pin plan"
            continue
        }
    }
    foreach box $boxes {
        set edge [pin_edge $box]
        set layer [lindex $box 0]
        if {$edge ne $wanted} {
            fail "pin $name is on the $edge edge, expected $wanted"
        } else {
            incr edge_count($edge)
        }
        set layer_object [$tech findLayer $layer]
        if {[$layer_object getRoutingLevel] > $max_routing_level} {
            fail "pin $name is on $layer, above $max_layer"
        }
    }
}
figure signal_pins $signal_pins
figure supply_pins $supply_pins
foreach edge {west east south north} {
    figure pins_$edge $edge_count($edge)
}
if {$level eq "rae_corr" && $supply_pins == 0} {
    fail "the partition has no supply pins"
}

if {$level eq "rae_corr"} {
    set clock [$block findBTerm clk]
    if {$clock eq "NULL"} {
        fail "no clk pin"
    } else {
        lassign [lindex [pin_box $clock] 0] layer x0 y0 x1 y1
        set offset [expr {($y0 + $y1) / 2.0 - ($die_y0 + $die_y1) / 2.0}]
        figure clock_pin_offset_um [format %.2f $offset]
        if {abs($offset) > $die_height * $clock_offset_pct / 100.0} {
            fail [format "clk pin is %.2f um from the middle of the west edge, more than %.0f%% of the side" \
                $offset $clock_offset_pct]
        }
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

if {$level eq "rae_corr"} {
    set core [$block getCoreArea]
    set core_area [expr {([$core xMax] - [$core xMin]) / double($dbu) * ([$core yMax] - [$core yMin]) / double($dbu)}]
    set db [ord::get_db]
    set cell_area 0.0
    set plain_flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
        # A flop not yet swapped counts at its scan twin's area.
        if {[regexp {^sky130_fd_sc_hd__(df[rs]?[a-z]*_\d+)$} [$master getName] -> base]} {
            set twin [$db findMaster sky130_fd_sc_hd__s$base]
            if {$twin ne "NULL"} {
                set area [expr {[$twin getWidth] / double($dbu) * [$twin getHeight] / double($dbu)}]
                incr plain_flops
            }
        }
        set cell_area [expr {$cell_area + $area}]
    }
    set utilization [expr {100.0 * $cell_area / $core_area}]
    figure cell_area_um2   [format %.0f $cell_area]
    figure core_area_um2   [format %.0f $core_area]
    figure utilization_pct [format %.2f $utilization]
    if {$plain_flops > 0} {
        puts "note: $plain_flops flops are not scan flops yet and count at their scan twin's area"
    }
    if {abs($utilization - $utilization_target) > $utilization_tolerance} {
        fail [format "utilization %.2f%% with scan cells, expected %.0f%% within %.0f points" \
            $utilization $utilization_target $utilization_tolerance]
    }
}

# ----------------------------------------------------------------------------
# Macros, channels and keep-outs
# ----------------------------------------------------------------------------

proc inst_box {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc covered {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

if {$level eq "rae_top"} {
    set partitions {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        if {[$master getName] eq "rae_corr"} {
            lappend partitions $inst
        } else {
            lappend srams $inst
        }
    }
    figure partitions [llength $partitions]
    figure srams [llength $srams]
    if {[llength $srams] != $sram_count} {
        fail "[llength $srams] SRAM macros, expected $sram_count"
    }

    # orientations
    foreach name [lsort [array names top_orientations]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "partition instance $name not found"
            continue
        }
        set orient [$inst getOrient]
        figure orient_$name $orient
        if {$orient ne $top_orientations($name)} {
            fail "$name is $orient, expected $top_orientations($name)"
        }
        if {![string match FIRM [$inst getPlacementStatus]] && ![string match LOCKED [$inst getPlacementStatus]]} {
            puts "note: $name placement status is [$inst getPlacementStatus]"
        }
    }
    foreach inst $srams {
        set orient [$inst getOrient]
        figure orient_[$inst getName] $orient
        if {$orient ne $sram_orientation} {
            fail "[$inst getName] is $orient, expected $sram_orientation"
        }
    }

    # channels within each column
    foreach {north south} $top_columns {
        set first  [$block findInst $north]
        set second [$block findInst $south]
        if {$first eq "NULL" || $second eq "NULL"} {
            continue
        }
        lassign [inst_box $first] ax0 ay0 ax1 ay1
        lassign [inst_box $second] bx0 by0 bx1 by1
        if {abs($ax0 - $bx0) > $edge_tolerance_um || abs($ax1 - $bx1) > $edge_tolerance_um} {
            fail [format "%s (x %.2f to %.2f) and %s (x %.2f to %.2f) are not one column" \
                $north $ax0 $ax1 $south $bx0 $bx1]
            continue
        }
        set channel [expr {$ay0 - $by1}]
        figure channel_${north}_${south}_um [format %.2f $channel]
        if {$channel < 0} {
            fail [format "%s overlaps %s by %.2f um" $north $south [expr {-$channel}]]
        } elseif {$channel > $channel_max_um} {
            fail [format "channel between %s and %s is %.2f um, more than %.0f um" \
                $north $south $channel $channel_max_um]
        }
    }

    # blockages and halos
    set hard_boxes {}
    set soft_boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set corners [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        if {[$blockage isSoft]} {
            lappend soft_boxes $corners
        } else {
            lappend hard_boxes $corners
        }
    }
    figure soft_blockages [llength $soft_boxes]
    figure hard_blockages [llength $hard_boxes]

    set macro_boxes {}
    foreach inst [concat $partitions $srams] {
        lappend macro_boxes [inst_box $inst]
    }

    # A macro has a halo when the database holds one for it, or when hard
    # blockages, other macros or the die edge surround it. The band outside
    # each edge is sampled at twenty points.
    foreach inst [concat $partitions $srams] {
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            continue
        }
        lassign [inst_box $inst] x0 y0 x1 y1
        set open 0
        set keep_out [concat $hard_boxes $macro_boxes]
        for {set step 0} {$step <= 20} {incr step} {
            set x [expr {$x0 + ($x1 - $x0) * $step / 20.0}]
            set y [expr {$y0 + ($y1 - $y0) * $step / 20.0}]
            foreach {px py} [list $x [expr {$y0 - 0.5}] $x [expr {$y1 + 0.5}] \
                                  [expr {$x0 - 0.5}] $y [expr {$x1 + 0.5}] $y] {
                if {$px < $die_x0 || $px > $die_x1 || $py < $die_y0 || $py > $die_y1} {
                    continue
                }
                if {![covered $px $py $keep_out]} {
                    incr open
                }
            }
        }
        if {$open > 0} {
            fail "[$inst getName] has no halo ($open of its edge samples are open to cells)"
        }
    }

    # soft blockages in the channels between banks
    set banks {}
    foreach inst $srams {
        if {[[$inst getMaster] getName] eq $bank_master} {
            lappend banks [list [lindex [inst_box $inst] 1] $inst]
        }
    }
    set banks [lsort -real -index 0 $banks]
    for {set index 1} {$index < [llength $banks]} {incr index} {
        set lower [lindex $banks [expr {$index - 1}] 1]
        set upper [lindex $banks $index 1]
        lassign [inst_box $lower] ax0 ay0 ax1 ay1
        lassign [inst_box $upper] bx0 by0 bx1 by1
        set x0 [expr {max($ax0, $bx0)}]
        set x1 [expr {min($ax1, $bx1)}]
        if {$x1 <= $x0 || $by0 <= $ay1} {
            fail "[$lower getName] and [$upper getName] are not stacked with a channel between them"
            continue
        }
        set open 0
        for {set i 1} {$i < 10} {incr i} {
            for {set j 1} {$j < 4} {incr j} {
                set x [expr {$x0 + ($x1 - $x0) * $i / 10.0}]
                set y [expr {$ay1 + ($by0 - $ay1) * $j / 4.0}]
                if {![covered $x $y $soft_boxes] && ![covered $x $y $hard_boxes]} {
                    incr open
                }
            }
        }
        figure channel_[$lower getName]_[$upper getName]_um [format %.2f [expr {$by0 - $ay1}]]
        if {$open > 0} {
            fail "channel between [$lower getName] and [$upper getName] has no soft blockage ($open of 27 samples open)"
        }
    }
    if {[llength $banks] != $bank_count} {
        fail "[llength $banks] $bank_master banks, expected $bank_count"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are followed from each scan input through SCD and Q of the scan
# flops, lockup latches, buffers and inverters, and a hardened partition's
# own chains, to a scan output.

proc cell_kind {master} {
    set name [$master getName]
    if {[info exists ::kind_cache($name)]} {
        return $::kind_cache($name)
    }
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        set kind flop
    } elseif {[regexp {__dl[a-z]*_\d+$} $name] && [$master findMTerm D] ne "NULL"} {
        set kind latch
    } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$} $name]} {
        set kind buffer
    } elseif {[regexp {__(inv|clkinv|clkinvlp)_\d+$} $name]} {
        set kind inverter
    } elseif {$name eq "rae_corr"} {
        set kind partition
    } else {
        set kind other
    }
    set ::kind_cache($name) $kind
    return $kind
}

proc next_steps {net depth} {
    set steps {}
    if {$net eq "NULL"} {
        return $steps
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
            lappend steps [list out $bit]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set kind [cell_kind [$inst getMaster]]
        if {$kind eq "flop" && $pin eq "SCD"} {
            lappend steps [list flop $inst]
        } elseif {$kind eq "latch" && $pin eq "D"} {
            lappend steps [list latch $inst]
        } elseif {$kind eq "partition" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
            lappend steps [list partition $inst $bit]
        } elseif {$kind in {buffer inverter} && $pin eq "A" && $depth < 64} {
            foreach output {X Y} {
                set iterm_out [$inst findITerm $output]
                if {$iterm_out ne "NULL"} {
                    set steps [concat $steps [next_steps [$iterm_out getNet] [expr {$depth + 1}]]]
                }
            }
        }
    }
    return $steps
}

proc output_net {inst names} {
    foreach name $names {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Returns {flops latches partition_flops} or an error.
proc trace_chain {block bit partition_lengths} {
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    if {$bterm eq "NULL"} {
        error "no port scan_in\[$bit\]"
    }
    set net [$bterm getNet]
    set flops 0
    set latches 0
    set inside 0
    set visited [dict create]
    while {1} {
        set steps [next_steps $net 0]
        if {[llength $steps] == 0} {
            error "chain $bit ends at net [expr {$net eq "NULL" ? "none" : [$net getName]}] with no scan flop or output"
        }
        if {[llength $steps] > 1} {
            error "chain $bit branches at net [$net getName] into [llength $steps] scan paths"
        }
        set step [lindex $steps 0]
        set kind [lindex $step 0]
        if {$kind eq "out"} {
            if {[lindex $step 1] != $bit} {
                error "chain $bit leaves on scan_out\[[lindex $step 1]\]"
            }
            return [list $flops $latches $inside]
        }
        set inst [lindex $step 1]
        if {[dict exists $visited [$inst getName]]} {
            error "chain $bit loops back to [$inst getName]"
        }
        dict set visited [$inst getName] 1
        if {$kind eq "partition"} {
            set inner [lindex $step 2]
            if {![dict exists $partition_lengths $inner]} {
                error "chain $bit enters [$inst getName] on scan_in\[$inner\], whose length is unknown"
            }
            set length [dict get $partition_lengths $inner]
            incr flops $length
            incr inside $length
            set net [output_net $inst [list "scan_out\[$inner\]"]]
            continue
        }
        if {$kind eq "flop"} {
            incr flops
        } else {
            incr latches
        }
        set net [output_net $inst {Q Q_N}]
    }
}

proc trace_level {block chains partition_lengths prefix} {
    set lengths [dict create]
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName]]} {
            incr count
        }
    }
    if {![info exists count]} {
        set count 0
    }
    if {$count != $chains} {
        fail "$prefix has $count scan inputs, expected $chains chains"
    }
    for {set bit 0} {$bit < $count} {incr bit} {
        if {[catch {trace_chain $block $bit $partition_lengths} result]} {
            fail "$prefix $result"
            continue
        }
        lassign $result flops latches inside
        dict set lengths $bit $flops
        set detail [expr {$inside > 0 ? " ($inside in the partition)" : ""}]
        puts [format "%s chain %2d: %5d flops, %d lockup latches%s" $prefix $bit $flops $latches $detail]
    }
    return $lengths
}

# A top chain runs through a partition chain, whose length is taken from
# the partition's own placed database.
set partition_lengths [dict create]
if {$level eq "rae_top"} {
    set partition_db_path [setting RULES_PARTITION_DB ""]
    if {$partition_db_path eq "" || ![file readable $partition_db_path]} {
        stop "partition database not found: '$partition_db_path' (set RULES_PARTITION_DB)"
    }
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db $partition_db_path
    set partition_block [[$partition_db getChip] getBlock]
    if {[$partition_block getName] ne "rae_corr"} {
        stop "$partition_db_path does not hold rae_corr"
    }
    set partition_lengths [trace_level $partition_block $partition_chains {} rae_corr]
    set chains $top_chains
} else {
    set chains $partition_chains
}
set lengths [trace_level $block $chains $partition_lengths $level]

set longest 0
foreach {bit flops} $lengths {
    set longest [expr {max($longest, $flops)}]
}
figure scan_chains [dict size $lengths]
figure scan_longest_chain $longest
if {$longest > $chain_max_flops} {
    fail "longest chain has $longest flops, more than $chain_max_flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
    puts "floorplan_rules: [llength $failures] rules failed on $level"
    exit 1
}
puts "PASS floorplan_rules: $level"
