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
# are never removed.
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
# cells count four times. Nets of more than 16 pins, and the nets of new
# registers (DWELL_LIMIT reaches all four updaters), are left out for every
# cell but their driver, or they would pull a cone away from its updater.
proc neighbours {inst} {
    set found {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
            continue
        }
        set driver [driver_of $net]
        if {$driver ne "" && ![string match *dbBTerm* $driver]
            && [$driver getInst] ne $inst && [$driver getInst] in $::new_registers} {
            continue
        }
        foreach other [$net getITerms] {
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

# A free spare flip-flop of the same kind within 400 um takes the place of
# a new register and its name.
set spares {}
set spares_used 0
set repair_buffers 0
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance [expr {400 * $units}]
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

set moved_pins 0
foreach inst [concat $made_cells $spares] {
    lassign [$inst getLocation] x y
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [$net isSpecial] || [string match eco_* [$net getName]]} {
            continue
        }
        set best $net
        set best_distance ""
        foreach branch [branches $net] {
            set driver [driver_of $branch]
            if {$driver eq "" || [string match *dbBTerm* $driver]} {
                continue
            }
            lassign [[$driver getInst] getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $branch
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $term disconnect
            $term connect $best
            incr moved_pins
        }
    }
}
note "pins moved to a nearer branch: $moved_pins"

# ----------------------------------------------------------------------------
# Legalization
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

# Nets of the new cells are buffered and their drivers sized as the
# flow's placement does. The nets that no new cell touches are marked
# do-not-touch meanwhile, so the repair stays on the ECO's nets. Frozen
# cells are left free, since a buffer ahead of a frozen pin stopped the
# whole repair with RSZ-3006 (run E1), and the legalizer keeps them in
# place.
set open_nets [dict create]
foreach inst $made_cells {
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set open_nets [$term getNet] 1
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $open_nets $net]} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
if {[catch {repair_design} message]} {
    note "design repair stopped: $message"
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {![dict exists $frozen $inst] && $inst ni $made_cells} {
        lappend made_cells $inst
        incr repair_buffers
    }
}
note "buffers added by design repair: $repair_buffers"

source flow/common/padding.tcl
legalize

# Setup of the change's own paths
# The new cells are sized and their nets buffered on the legalized places.
# Frozen cells and the nets without a new pin are do-not-touch meanwhile,
# so the repair stays on the change.
set open_nets [dict create]
foreach inst $made_cells {
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set open_nets [$term getNet] 1
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $open_nets $net]} {
        $net setDoNotTouch 1
    }
}
dict for {inst unused} $frozen {
    $inst setDoNotTouch 1
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
note "placed change before its setup repair: setup WNS [format %.3f [sta::worst_slack -max]] ns"
if {[catch {repair_design} message]} {
    note "design repair on the placed change stopped: $message"
}
if {[catch {repair_timing -setup -setup_margin 0.05 -skip_last_gasp} message]} {
    note "setup repair on the placed change stopped: $message"
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
dict for {inst unused} $frozen {
    $inst setDoNotTouch 0
}
set setup_buffers 0
foreach inst [$block getInsts] {
    if {![dict exists $frozen $inst] && $inst ni $made_cells} {
        lappend made_cells $inst
        incr setup_buffers
    }
}
note "buffers added by the setup repair: $setup_buffers"
legalize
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
foreach inst [concat $made_cells $spares] {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] $net
        }
    }
}
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set reroute $name $net
    }
}
note "nets rerouted: [dict size $reroute]"

if {$routed} {
    # Hold on the new paths is repaired with buffers and the flow's margin,
    # on placement parasitics, while the incremental global route follows.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    note "before repair, setup WNS [format %.3f [sta::worst_slack -max]] ns, hold WNS [format %.3f [sta::worst_slack -min]] ns (placement)"
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
        -digits 3 > $::env(ECO_OUT)/reports/setup_placed.rpt
    write_db $::env(ECO_OUT)/eco_placed.odb
    repair_timing -hold -hold_margin 0.05
    set buffers {}
    foreach inst [$block getInsts] {
        if {![dict exists $frozen $inst] && $inst ni $made_cells && $inst ni $spares} {
            lappend buffers $inst
        }
    }
    # The legalizer crashes with every cell locked, so it runs only for new buffers.
    if {[llength $buffers] > 0} {
        legalize
    }
    foreach inst $buffers {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set reroute [$net getName] $net
            }
        }
    }
    lappend made_cells {*}$buffers
    note "hold buffers added: [llength $buffers]"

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

    set drt_args [list -output_drc $::env(ECO_OUT)/reports/drc.rpt -droute_end_iter 64 -verbose 1]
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

    # Antennas are judged on the change's own nets. The frozen top's nets
    # keep their state (a diode repair over the whole level would move
    # frozen cells), and sign-off judges every net.
    # A fault in this report stops the change only after its database is
    # written, so that the routed result can be read.
    if {[catch {
        check_antennas -report_file $::env(ECO_OUT)/reports/antenna.rpt
        set antenna_nets {}
        set antenna_file [open $::env(ECO_OUT)/reports/antenna.rpt]
        foreach line [split [read $antenna_file] "\n"] {
            if {[regexp {^Net: (\S+)} $line -> name] && [dict exists $reroute $name]} {
                lappend antenna_nets $name
            }
        }
        close $antenna_file
        note "changed nets over the antenna ratio: [llength $antenna_nets] [lrange $antenna_nets 0 19]"
    } message]} {
        set ::antenna_error "$message: $::errorInfo"
        note "antenna report failed: $::antenna_error"
    }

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

estimate_parasitics -placement
note "setup WNS (placement parasitics): [format %.3f [sta::worst_slack -max]] ns"
note "hold WNS (placement parasitics): [format %.3f [sta::worst_slack -min]] ns"

write_db $::env(ECO_RESULT)
close $report
if {[info exists ::antenna_error]} {
    error "eco: antenna report failed after the database was written: $::antenna_error"
}
