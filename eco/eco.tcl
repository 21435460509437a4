# ============================================================================
# eco.tcl -- truncated-test ECO on the routed top
# ============================================================================

# ----------------------------------------------------------------------------
# Frozen database and timing views
# ----------------------------------------------------------------------------

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# The platform's cells to leave out, as the flow's stages set them (probe
# cells, whose met5 shapes stopped the top's final report in run T15, and
# the low-power family).
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

set report [open $::env(ECO_OUT)/reports/eco.txt w]
proc note {text} {
    puts $::report $text
    utl::info FLW 970 $text
}

# routing settings of the flow
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.60
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.15

# On a routed database the global router follows every change from here
# (the incremental mode of the closure stage, flow/common/closure.tcl),
# starting from the saved guides.
if {$routed} {
    remove_fillers
    global_route -start_incremental -allow_congestion
}

# Nets of the frozen top that already break the antenna rule, read before
# any change. The change's antenna rounds below treat every other net that
# breaks it at their end: in run E9 the change's routes moved three frozen
# nets, among them the register clock net clknet_0_clk_regs, over the rule.
set antenna_before [dict create]
if {$routed} {
    check_antennas -report_file $::env(ECO_OUT)/reports/antenna_before.rpt
    set handle [open $::env(ECO_OUT)/reports/antenna_before.rpt]
    set net ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
        } elseif {[string match *VIOLATED* $line] && $net ne ""} {
            dict set antenna_before $net 1
        }
    }
    close $handle
}

# Every cell of the frozen database, by its handle. The fillers are gone
# first, since a handle of a removed filler crashed the legalizer.
set frozen [dict create]
foreach inst [$block getInsts] {
    dict set frozen $inst 1
}

# ----------------------------------------------------------------------------
# Cone definitions
# ----------------------------------------------------------------------------

# cones.tcl lists every cell of the changed cones. Cells are made only where
# the frozen database lacks the net that they drive.
set cell_master  [dict create]
set cell_pins    [dict create]
set net_driver   [dict create]
set register_def [dict create]
set gate_def     [dict create]

proc eco_cell {name master pins} {
    dict set ::cell_master $name $master
    dict set ::cell_pins $name $pins
    foreach {pin spec} $pins {
        if {[lindex $spec 0] eq "net" && [output_pin $master $pin]} {
            dict set ::net_driver [lindex $spec 1] $name
        }
    }
}

proc eco_register {name master q_net pins} {
    dict set ::register_def $name [list $master $q_net $pins]
}

proc eco_gate {name pin spec} {
    dict set ::gate_def $name [list $pin $spec]
}

proc output_pin {master pin} {
    set mterm [[$::db findMaster $master] findMTerm $pin]
    return [expr {[$mterm getIoType] eq "OUTPUT"}]
}

source $::env(ECO_CONES)

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

set made_cells {}
set made_nets  [dict create]
set touched    {}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            return $term
        }
    }
    return ""
}

# A new load taps a net ahead of the frozen top's hold buffers, whose delay
# serves only the old short paths: in run E3 the dwell count reached the
# new compare through a dlygate4sd3_1 driving nine loads, 2.1 ns of the
# 5.2 ns that the change missed setup by. Hold on the new paths is repaired
# after placement.
proc ahead_of_hold {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match hold* [$inst getName]] ||
            ![regexp {__(dlygate|buf|clkbuf|dlymetal)} [[$inst getMaster] getName]]} {
            return $net
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
}

# Database net for a net of the patched netlist, making its driver if the
# database has no such net.
proc eco_net {spec} {
    lassign $spec kind name pin net_name
    switch $kind {
        port {
            return [[$::block findBTerm $name] getNet]
        }
        tie {
            set tie [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__conb_1] \
                eco_tie_[llength $::made_cells]]
            lappend ::made_cells $tie
            set net [new_net eco_tie_net_[llength $::made_cells]]
            [$tie findITerm [expr {$name ? "HI" : "LO"}]] connect $net
            return $net
        }
        pin {
            if {[dict exists $::register_def $name]} {
                return [new_net [lindex [dict get $::register_def $name] 1]]
            }
            set inst [frozen_inst $name]
            if {$inst ne "NULL"} {
                return [ahead_of_hold [[$inst findITerm $pin] getNet]]
            }
            set net [$::block findNet $net_name]
            if {$net ne "NULL" && [driver_of $net] ne ""} {
                return [ahead_of_hold $net]
            }
            utl::error FLW 971 "no driver for $name/$pin ($net_name) in the database"
        }
        net {
            set keep $pin
            if {[dict exists $::made_nets $name]} {
                return [dict get $::made_nets $name]
            }
            set net [$::block findNet $name]
            if {$keep && $net ne "NULL" && [driver_of $net] ne ""} {
                return [ahead_of_hold $net]
            }
            return [make_cell [dict get $::net_driver $name] $name]
        }
    }
}

proc make_cell {name output_net} {
    set master [$::db findMaster [dict get $::cell_master $name]]
    set inst   [odb::dbInst_create $::block $master eco_$name]
    lappend ::made_cells $inst
    set net [new_net eco_$output_net]
    dict set ::made_nets $output_net $net
    foreach {pin spec} [dict get $::cell_pins $name] {
        if {$spec eq ""} {
            continue
        }
        if {[output_pin [$master getName] $pin]} {
            set out [new_net eco_[lindex $spec 1]]
            dict set ::made_nets [lindex $spec 1] $out
            [$inst findITerm $pin] connect $out
        } else {
            [$inst findITerm $pin] connect [eco_net $spec]
        }
    }
    return $net
}

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# Frozen registers by name without the cell kind that synthesis appends
# ($_DFF_P_), which can differ between the two syntheses.
set frozen_registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} {
        dict set frozen_registers $register $inst
    }
}

proc frozen_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" && [regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]
        && [dict exists $::frozen_registers $register]} {
        set inst [dict get $::frozen_registers $register]
    }
    return $inst
}

set old_nets {}
set new_registers {}
set changed_registers 0

# New registers first, so that the cones can read them.
dict for {name definition} $register_def {
    lassign $definition master q_net pins
    if {[frozen_inst $name] ne "NULL"} {
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend made_cells $inst
    lappend new_registers $inst
    [$inst findITerm Q] connect [new_net $q_net]
}

dict for {name definition} $register_def {
    lassign $definition master q_net pins
    set inst [frozen_inst $name]
    if {$inst in $new_registers} {
        foreach {pin spec} $pins {
            [$inst findITerm $pin] connect [eco_net $spec]
        }
        continue
    }
    set term [$inst findITerm D]
    lappend old_nets [$term getNet]
    $term disconnect
    $term connect [eco_net [dict get $pins D]]
    incr changed_registers
}

dict for {name definition} $gate_def {
    lassign $definition pin spec
    set term [[$block findInst $name] findITerm $pin]
    lappend old_nets [$term getNet]
    $term disconnect
    $term connect [eco_net $spec]
}

note "registers changed: $changed_registers, registers added: [llength $new_registers], clock gates changed: [dict size $gate_def]"
note "cells added: [llength $made_cells] (cone cells defined: [dict size $cell_master])"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# A gate of an old cone whose outputs drive nothing any more is removed, and
# its inputs are tested in turn. Registers, clock gates, macros and spares
# are never removed. The closure sets its antenna and slew buffers
# dont_touch against its own timing repair; one that drives nothing is
# removed as well (on run T21 the change left antenna_buffer8230 with no
# load, and the sweep stopped on it with ODB-0362).
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The outputs' nets are destroyed only after the incremental global route
# ends: run E1 crashed in the router when the route ended over nets
# destroyed while it followed the changes.
set dead_nets {}
set removed 0
set removed_list [open $::env(ECO_OUT)/reports/removed.txt w]
set work $old_nets
foreach net $old_nets {
    lappend touched [$net getName]
}
while {[llength $work] > 0} {
    set work [lassign $work net]
    if {[loads $net] > 0} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
        continue
    }
    set inst [$driver getInst]
    if {[regexp {__(s?df|s?dl|conb)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set inputs {}
    set used 0
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [[$term getNet] isSpecial]} {
            continue
        }
        if {[$term isOutputSignal]} {
            incr used [loads [$term getNet]]
        } elseif {[$term isInputSignal]} {
            lappend inputs [$term getNet]
        }
    }
    if {$used > 0} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend dead_nets [[$term getNet] getName]
        }
    }
    puts $removed_list [$inst getName]
    dict unset frozen $inst
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
    lappend work {*}$inputs
    foreach net $inputs {
        lappend touched [$net getName]
    }
}
close $removed_list
note "dead gates removed: $removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells that it shares
# a net with, and the mean is taken again as its neighbours settle. Frozen
# cells count four times. Of a net with more than 16 pins only the driver
# counts. Clock and reset pins and the nets of new registers are left out:
# DWELL_LIMIT reaches all four updaters and the truncation pulses reach the
# register file, and in run E4 those loads pulled the new registers into
# the spine, up to 1,180 um from the clock nets that they were hung on.
proc neighbours {inst} {
    set found {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$term getMTerm] getName] in {CLK RESET_B SET_B}} {
            continue
        }
        if {[dict exists $::register_nets $net]} {
            continue
        }
        set driver [driver_of $net]
        set others [$net getITerms]
        if {[llength $others] > 16} {
            if {$driver eq "" || [string match *dbBTerm* $driver]} {
                continue
            }
            set others [list $driver]
        }
        foreach other $others {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} {
                continue
            }
            lappend found $cell
            if {[dict exists $::frozen $cell]} {
                lappend found $cell $cell $cell
            }
        }
    }
    return $found
}

# A new register's value reaches the four updaters through buffers and
# inverters of its own, whose nets are left out as well.
set register_nets [dict create]
set work {}
foreach inst $new_registers {
    lappend work [[$inst findITerm Q] getNet]
}
while {[llength $work] > 0} {
    set work [lassign $work net]
    dict set register_nets $net 1
    foreach term [$net getITerms] {
        set cell [$term getInst]
        if {![$term isInputSignal] || $cell ni $made_cells
            || ![regexp {__(clk)?(buf|inv)_} [[$cell getMaster] getName]]} {
            continue
        }
        foreach out [$cell getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $register_nets [$out getNet]]} {
                lappend work [$out getNet]
            }
        }
    }
}

for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $made_cells {
        set x 0
        set y 0
        set cells [neighbours $inst]
        if {[llength $cells] == 0} {
            continue
        }
        foreach cell $cells {
            lassign [$cell getLocation] cx cy
            incr x $cx
            incr y $cy
        }
        $inst setLocation [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
        $inst setPlacementStatus PLACED
    }
}

# Cells left without neighbours (the registers' buffers and inverters)
# start at the driver of an input.
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $made_cells {
        if {[$inst isPlaced]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {![$term isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set driver [driver_of $net]
            if {$driver ne "" && ![string match *dbBTerm* $driver] && [[$driver getInst] isPlaced]} {
                $inst setLocation {*}[[$driver getInst] getLocation]
                $inst setPlacementStatus PLACED
                break
            }
        }
    }
}
set unplaced 0
foreach inst $made_cells {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    utl::error FLW 972 "$unplaced new cells have no placed neighbour"
}

# A free spare flip-flop of the same kind within 100 um takes the place of
# a new register and its name. The spare is a change from here on, so it
# can be sized and legalized like a new cell.
set spares {}
set spares_used 0
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance [expr {100 * $units}]
    foreach spare [$block getInsts] {
        if {![string match spare_* [$spare getName]] || [$spare getMaster] ne [$inst getMaster]} {
            continue
        }
        if {![string match spare_low_* [[[$spare findITerm D] getNet] getName]]} {
            continue
        }
        lassign [$spare getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        continue
    }
    set name [$inst getName]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set pin [[$term getMTerm] getName]
        [$best findITerm $pin] disconnect
        [$best findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    set made_cells [lsearch -all -inline -not -exact $made_cells $inst]
    set new_registers [lsearch -all -inline -not -exact $new_registers $inst]
    $best rename $name
    dict unset frozen $best
    lappend spares $best
    incr spares_used
}
note "spare flip-flops used: $spares_used"

# ----------------------------------------------------------------------------
# Clock, reset and other shared nets
# ----------------------------------------------------------------------------

# A new pin on a buffered net (a clock tree, the reset tree) is moved to the
# branch whose driver is nearest, so that the tree is not loaded at its root.
# Only buffers of the frozen database count as branches: a new buffer's own
# output would close a loop.
proc branches {net} {
    set found [list $net]
    set work  [list $net]
    while {[llength $work] > 0} {
        set work [lassign $work current]
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[string match eco_* [$inst getName]]
                || ![regexp {__(clk)?buf_|__clkdlybuf|__dlygate} [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $found} {
                    lappend found [$out getNet]
                    lappend work [$out getNet]
                }
            }
        }
    }
    return $found
}

# A leaf of a clock tree clocks registers itself and is driven by a clock
# buffer of at least four times drive. In run E4 a new register on the
# level-3 net of u_sprt2's tree had that net routed again 823 fF long, which
# made a leaf behind it 3.4 ns late (hold -0.77 ns), and registers hung
# 700 um and more from their nets' drivers broke the clock slew limit.
proc clock_leaf {net} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]
        || ![regexp {__clkbuf_(4|8|16)$} [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "CLK" && [[[$term getInst] getMaster] getType] ne "BLOCK"} {
            return 1
        }
    }
    return 0
}

# Nearest register clock pin of a leaf, as {distance instance}
proc nearest_sink {net x y} {
    set best {}
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] ne "CLK" || [$term getInst] in $::new_registers} {
            continue
        }
        lassign [[$term getInst] getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$term getInst]]
        }
    }
    return $best
}

# A new register goes on the leaf with the nearest clock pin, and beside
# that pin if it lies more than 20 um away, so that the leaf is not
# stretched. A spare keeps its place.
set moved_pins 0
set moved_registers 0
set clock_report [open $::env(ECO_OUT)/reports/clock_pins.txt w]
foreach inst [concat $made_cells $spares] {
    set terms [$inst getITerms]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
        set terms [concat [list $clock] [lsearch -all -inline -not -exact $terms $clock]]
    }
    foreach term $terms {
        lassign [$inst getLocation] x y
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [$net isSpecial] || [string match eco_* [$net getName]]} {
            continue
        }
        set best $net
        set best_distance ""
        set sink ""
        foreach branch [branches $net] {
            set driver [driver_of $branch]
            if {$driver eq "" || [string match *dbBTerm* $driver]} {
                continue
            }
            if {$term eq $clock} {
                if {![clock_leaf $branch]} {
                    continue
                }
                lassign [nearest_sink $branch $x $y] distance cell
            } else {
                lassign [[$driver getInst] getLocation] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                set cell ""
            }
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $branch
                set best_distance $distance
                set sink $cell
            }
        }
        if {$best ne $net} {
            $term disconnect
            $term connect $best
            incr moved_pins
        }
        if {$term eq $clock} {
            set moved ""
            if {$sink ne "" && $best_distance > 20 * $units && $inst in $new_registers} {
                $inst setLocation {*}[$sink getLocation]
                incr moved_registers
                set moved " (moved beside [$sink getName])"
            }
            set driver [driver_of $best]
            set master [expr {$driver eq "" || [string match *dbBTerm* $driver] ? "port" : [[[$driver getInst] getMaster] getName]}]
            puts $clock_report [format "%-40s %-36s %-26s %7.1f um%s" [$inst getName] [$best getName] $master \
                [expr {$best_distance eq "" ? -1 : double($best_distance) / $units}] $moved]
        }
    }
}
close $clock_report
note "pins moved to a nearer branch: $moved_pins, registers moved to their clock leaf: $moved_registers"

# Frozen nets with new loads
# A frozen net whose new loads lie more than 50 um from its driver gets a
# buffer beside the driver for them. The frozen net then carries one short
# stub more, and the buffer's net is the change's own to repair. In run E4
# the design repair left such nets as they were, with their new loads up
# to 1,100 um away.
set frozen_nets [dict create]
foreach net [$block getNets] {
    if {![string match eco_* [$net getName]]} {
        dict set frozen_nets $net 1
    }
}
foreach inst [concat $made_cells $spares] {
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [$term isOutputSignal]} {
            dict unset frozen_nets [$term getNet]
        }
    }
}

set new_loads [dict create]
foreach inst [concat $made_cells $spares] {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$term isInputSignal]
            || [[$term getMTerm] getName] eq "CLK" || ![dict exists $frozen_nets $net]} {
            continue
        }
        dict lappend new_loads $net $term
    }
}

set tap_buffers 0
dict for {net terms} $new_loads {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
        continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set far 0
    foreach term $terms {
        lassign [[$term getInst] getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > 50 * $units} {
            set far 1
        }
    }
    if {!$far} {
        continue
    }
    set tap [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] eco_tap_$tap_buffers]
    set tap_net [odb::dbNet_create $block eco_tap_net_$tap_buffers]
    [$tap findITerm A] connect $net
    [$tap findITerm X] connect $tap_net
    foreach term $terms {
        $term disconnect
        $term connect $tap_net
    }
    $tap setLocation $dx $dy
    $tap setPlacementStatus PLACED
    lappend made_cells $tap
    incr tap_buffers
}
note "frozen nets buffered for their new loads: $tap_buffers"

# ----------------------------------------------------------------------------
# Legalization and repair
# ----------------------------------------------------------------------------

# Only new cells move: every frozen cell is LOCKED around the legalizer and
# gets its own status back afterwards.
proc legalize {} {
    set status [dict create]
    dict for {inst unused} $::frozen {
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {inst placement} $status {
        $inst setPlacementStatus $placement
    }
}

# New cells that a repair added, as changes
proc collect_new {} {
    set added {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::frozen $inst] && $inst ni $::made_cells && $inst ni $::spares} {
            lappend added $inst
        }
    }
    lappend ::made_cells {*}$added
    return [llength $added]
}

# The change is repaired on the global routes' estimate. The incremental
# route is ended over the placed change and started again, so that the
# repair sees the detours that the congested top forces on new nets: in
# run E4 the placement estimate read -0.068 ns and 130 fF on a dwell_limit
# output that extraction read at -18.5 ns and 943 fF, routed 5.5 mm over
# an HPWL of 740 um.
proc reroute_change {} {
    if {$::routed} {
        global_route -end_incremental -allow_congestion
        global_route -start_incremental -allow_congestion
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# Only nets driven by a new cell are repaired, and the frozen cells are
# do-not-touch meanwhile, so the repair stays on the change. Frozen loads
# of those nets stay free, because a buffer in front of a do-not-touch pin
# stops the whole repair (RSZ-3006, run E1).
proc repair_change {args} {
    set open_nets [dict create]
    set free [dict create]
    foreach inst [concat $::made_cells $::spares] {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$term isOutputSignal]} {
                dict set open_nets $net 1
                foreach load [$net getITerms] {
                    dict set free [$load getInst] 1
                }
            }
        }
    }
    foreach net [$::block getNets] {
        if {![$net isSpecial] && ![dict exists $open_nets $net]} {
            $net setDoNotTouch 1
        }
    }
    dict for {inst unused} $::frozen {
        if {![dict exists $free $inst]} {
            $inst setDoNotTouch 1
        }
    }
    set status [catch {uplevel #0 $args} message]
    foreach net [$::block getNets] {
        $net setDoNotTouch 0
    }
    dict for {inst unused} $::frozen {
        $inst setDoNotTouch 0
    }
    if {$status} {
        note "[lindex $args 0] on the change stopped: $message"
    }
    return $status
}

set frozen_masters [dict create]
dict for {inst unused} $frozen {
    dict set frozen_masters $inst [$inst getMaster]
}

source flow/common/padding.tcl
set_propagated_clock [all_clocks]
legalize
reroute_change
note "placed change before its repair: setup WNS [format %.3f [sta::worst_slack -max]] ns"

# Two rounds, since each repair moves the change and its routes with it.
for {set round 1} {$round <= 2} {incr round} {
    repair_change repair_design -slew_margin 30 -cap_margin 20
    note "round $round, buffers added by design repair: [collect_new]"
    # Moves that reconnect a frozen net (pin swaps, buffer removal,
    # cloning) are left out: they stop on its do-not-touch state (ODB-0373).
    repair_change repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_pin_swap \
        -skip_buffer_removal -skip_gate_cloning
    note "round $round, buffers added by the setup repair: [collect_new]"
    legalize
    if {$round < 2} {
        reroute_change
        note "round $round, repaired change: setup WNS [format %.3f [sta::worst_slack -max]] ns"
    }
}

set resized {}
dict for {inst master} $frozen_masters {
    if {[$inst getMaster] ne $master} {
        lappend resized [$inst getName]
    }
}
note "frozen cells resized: [llength $resized] [lrange $resized 0 9]"
if {[catch {check_placement -verbose} message]} {
    note "placement check: $message"
}

set area 0
foreach inst $made_cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
note "new cells: [llength $made_cells], [format %.1f $area] um2"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every net with a new, moved or lost pin loses its wires and is routed
# again, together with the new nets.
set reroute [dict create]
proc reroute_nets {cells} {
    foreach inst $cells {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set ::reroute [$net getName] $net
            }
        }
    }
}
reroute_nets [concat $made_cells $spares]
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set reroute $name $net
    }
}

if {$routed} {
    # Hold on the new paths is repaired with buffers and the flow's margin.
    reroute_change
    note "repaired change, setup WNS [format %.3f [sta::worst_slack -max]] ns (global routes)"
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
        -digits 3 > $::env(ECO_OUT)/reports/setup_placed.rpt
    report_check_types -max_slew -max_capacitance -violators > $::env(ECO_OUT)/reports/electrical_placed.rpt
    write_db $::env(ECO_OUT)/eco_placed.odb

    # On the global routes' estimate the frozen top's own routed nets read
    # 880 hold misses that its sign-off does not show, so hold is judged on
    # the placement estimate, as in run E4.
    estimate_parasitics -placement
    note "before the hold repair, hold WNS [format %.3f [sta::worst_slack -min]] ns (placement)"
    repair_timing -hold -hold_margin 0.05
    set buffers [collect_new]
    # The legalizer crashes with every cell locked, so it runs only for new buffers.
    if {$buffers > 0} {
        legalize
    }
    reroute_nets $made_cells
    note "hold buffers added: $buffers"
    note "nets rerouted: [dict size $reroute]"

    dict for {name net} $reroute {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # The incremental global route ends over the changed nets. In run E1 a
    # whole global route after the hold repair left a hold buffer's pin
    # outside its net's guides (DRT-0222). The detailed router keeps the
    # frozen nets' wires and routes the nets without them.
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    note "routed globally: setup WNS [format %.3f [sta::worst_slack -max]] ns, hold WNS [format %.3f [sta::worst_slack -min]] ns"

    # The router stops after 24 iterations, as in the top's closure stage,
    # whose route of 5,400 nets came to 2 violations there in run T18.
    set drt_args [list -output_drc $::env(ECO_OUT)/reports/drc.rpt -droute_end_iter 24 -verbose 1]
    # A pin without an access point (DRT-1231) stopped the top's closure
    # stage in run T15 until every signal net was routed again from its
    # guides; the change does the same.
    if {[catch {detailed_route {*}$drt_args} message]} {
        note "detailed route stopped ($message): every signal net is routed again from its guides"
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route {*}$drt_args
    }
    write_db $::env(ECO_OUT)/eco_routed.odb

    # Slew and hold of the change on its routed and extracted parasitics.
    # Run E6 repaired hold on placement estimates only, and its sign-off
    # read -0.080 ns at ff on the change's own path from u_sprt3.truncated to
    # u_regs.sticky[4], whose capture clock the routed tree brings 0.69 ns
    # after the launch, and 1.56 ns of slew at ss on the change's gate
    # eco__54618_. Each corner is extracted from the routed database in a
    # session of its own (flow/common/closure_spef.tcl, the closure's
    # extraction), the nets of the change are repaired with the frozen
    # nets and cells do-not-touch, and the nets of the new buffers are
    # routed again.
    foreach {corner rc} {slow max fast min} {
        set ::env(CLOSURE_SPEF_DB)  $::env(ECO_OUT)/eco_routed.odb
        set ::env(CLOSURE_SPEF_RC)  $rc
        set ::env(CLOSURE_SPEF_OUT) $::env(ECO_OUT)/eco_routed_$corner.spef
        file delete -force $::env(CLOSURE_SPEF_OUT)
        if {[catch {exec openroad -exit -no_splash -no_init -threads $::env(ECO_THREADS) \
                        flow/common/closure_spef.tcl > $::env(ECO_OUT)/logs/spef_$corner.log 2>@1} message]
            || ![file exists $::env(CLOSURE_SPEF_OUT)]} {
            utl::error FLW 958 "ECO: extraction of the routed change at corner $corner failed ($::env(ECO_OUT)/logs/spef_$corner.log)"
        }
    }
    read_spef -corner slow $::env(ECO_OUT)/eco_routed_slow.spef
    read_spef -corner fast $::env(ECO_OUT)/eco_routed_fast.spef
    note "routed and extracted: setup WNS [format %.3f [sta::worst_slack -max]] ns, hold WNS [format %.3f [sta::worst_slack -min]] ns"
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
        -digits 3 > $::env(ECO_OUT)/reports/hold_routed.rpt
    report_check_types -max_slew -max_capacitance -violators > $::env(ECO_OUT)/reports/electrical_routed.rpt

    # Setup of the change is repaired here too: run E7's extraction read
    # -0.727 ns on the change's own read-data path into u_regs.reg_rdata[1]
    # (an a22o_2 driving 141 fF at 1.12 ns of slew), where the global
    # routes' estimate had read +0.180 ns. A repair that stops on the
    # extracted parasitics (RSZ-0074, a net whose incremental global route
    # reaches only some of its pins, stopped E7's design repair) is
    # repeated on placement estimates (in run E8 the global routes'
    # estimate stopped it the same way), and the extracted parasitics are
    # read again after it.
    proc repair_change_extracted {args} {
        if {[repair_change {*}$args]} {
            note "[lindex $args 0] repeated on placement estimates"
            estimate_parasitics -placement
            repair_change {*}$args
            read_spef -corner slow $::env(ECO_OUT)/eco_routed_slow.spef
            read_spef -corner fast $::env(ECO_OUT)/eco_routed_fast.spef
        }
    }
    global_route -start_incremental -allow_congestion
    set masters [dict create]
    foreach inst $made_cells {
        dict set masters $inst [$inst getMaster]
    }
    repair_change_extracted repair_design -slew_margin 30 -cap_margin 20
    set slew_cells [collect_new]
    # The moves that reconnect a frozen net stay out, as before the route.
    repair_change_extracted repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_pin_swap \
        -skip_buffer_removal -skip_gate_cloning
    set setup_cells [collect_new]
    note "on the extracted parasitics after the setup repair: setup WNS [format %.3f [sta::worst_slack -max]] ns"
    repair_change_extracted repair_timing -hold -hold_margin 0.05
    set hold_cells [collect_new]
    set late {}
    if {$slew_cells + $setup_cells + $hold_cells > 0} {
        set late [lrange $made_cells end-[expr {$slew_cells + $setup_cells + $hold_cells - 1}] end]
    }
    # A cell of the change that a repair resized moves and is routed again too.
    set resized 0
    dict for {inst master} $masters {
        if {[$inst getMaster] ne $master} {
            lappend late $inst
            incr resized
        }
    }
    note "on the extracted parasitics: buffers added by design repair: $slew_cells, by the setup repair: $setup_cells, hold buffers added: $hold_cells, cells of the change resized: $resized"
    if {[llength $late]} {
        # Every routed cell, new or frozen, stays where it is.
        set status [dict create]
        foreach inst [$block getInsts] {
            if {$inst ni $late} {
                dict set status $inst [$inst getPlacementStatus]
                $inst setPlacementStatus LOCKED
            }
        }
        detailed_placement
        dict for {inst placement} $status {
            $inst setPlacementStatus $placement
        }
        reroute_nets $late
        foreach inst $late {
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    global_route -end_incremental -allow_congestion
    if {[llength $late]} {
        if {[catch {detailed_route {*}$drt_args} message]} {
            note "detailed route of the buffers on the extracted parasitics stopped ($message)"
        }
        write_db $::env(ECO_OUT)/eco_routed_2.odb
    }

    # Antennas of the change
    # Each pin over the ratio on a net of the change, or on a frozen net
    # that the router's moves put over it, gets a diode beside it, and those
    # nets are routed again. Nets that broke the rule before the change keep
    # their state (the frozen top of run E4 had 690 of them).
    proc antenna_pins {file} {
        set pins [dict create]
        set net ""
        set pin ""
        set handle [open $file]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^Net: (\S+)} $line -> net]} {
                set pin ""
            } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            } elseif {[string match *VIOLATED* $line] && $pin ne "" && ([dict exists $::reroute $net] || ![dict exists $::antenna_before $net])} {
                dict set pins $pin $net
            }
        }
        close $handle
        return $pins
    }

    # A fault in these rounds is noted and the database is still written,
    # so that the routed result can be read.
    set diodes 0
    for {set round 1} {$round <= 3} {incr round} {
        check_antennas -report_file $::env(ECO_OUT)/reports/antenna_$round.rpt
        set pins [antenna_pins $::env(ECO_OUT)/reports/antenna_$round.rpt]
        set nets [lsort -unique [dict values $pins]]
        note "round $round: nets over the antenna ratio that were not before the change: [llength $nets] [lrange $nets 0 19]"
        if {[llength $nets] == 0 || $round == 3} {
            break
        }

        if {[catch {
            global_route -start_incremental -allow_congestion
            set placed {}
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend placed $inst
                }
            }
            dict for {pin name} $pins {
                regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
                set inst [$block findInst $inst_name]
                set net  [$block findNet $name]
                if {$inst eq "NULL" || $net eq "NULL"} {
                    continue
                }
                set diode [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__diode_2] eco_diode_$diodes]
                [$diode findITerm DIODE] connect $net
                lassign [$inst getLocation] x y
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                lappend made_cells $diode
                incr diodes
            }
            detailed_placement
            foreach inst $placed {
                $inst setPlacementStatus PLACED
            }
            foreach name $nets {
                set net [$block findNet $name]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            global_route -end_incremental -allow_congestion
            detailed_route -output_drc $::env(ECO_OUT)/reports/drc_antenna.rpt -droute_end_iter 10 -verbose 1
        } message]} {
            note "antenna round $round stopped: $message"
            break
        }
    }
    note "antenna diodes added: $diodes"

    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
}

# The removed gates' output nets, now without pins, go last.
set dead_destroyed 0
foreach name $dead_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dead_destroyed
    }
}
note "nets of removed gates destroyed: $dead_destroyed"
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

if {$routed} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
note "setup WNS (global routes): [format %.3f [sta::worst_slack -max]] ns"
note "hold WNS (global routes): [format %.3f [sta::worst_slack -min]] ns"

write_db $::env(ECO_RESULT)
close $report
