# ============================================================================
# closure_route.tcl -- one attempt of the closure's detailed route
# ============================================================================

# Run by closure.tcl in a new session for each attempt, on the database
# that the closure wrote before its router (STEM_placed.odb).
set results $::env(RESULTS_DIR)
set stem    $::env(CLOSURE_STEM)
set reports $::env(REPORTS_DIR)

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/closure_procs.tcl
load_design ${stem}_placed.odb 5_route.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Pins without access
# ----------------------------------------------------------------------------

# The router can stop with DRT-1231 (a pin without access point) on a cell
# that the closure never changed: T15's second closure stopped on
# u_sched.live[239]/RESET_B and T18's on u_builder.map_wr_data[23]/RESET_B,
# once its new diodes and repeaters stood close by. Every pin that an
# earlier attempt named loses the wires of the nets at its cell, at the
# cells within 5 um and passing within 5 um, before this attempt. A retry in
# the stopped session itself, from the half-routed state, stalled above
# 5,000 violations in T18, where a new session converged.
set pins_file $results/${stem}_pins.txt
set pins {}
if {[file exists $pins_file]} {
    set channel [open $pins_file]
    set pins [split [string trim [read $channel]] \n]
    close $channel
}
set redone [dict create]
foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 915 "closure route: no cell for pin $pin named by the router"
    }
    set redone [dict merge $redone [closure_cell_nets $block $inst [expr {5 * $units}]]]
}
dict for {name net} $redone {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[llength $pins]} {
    note "closure route: [dict size $redone] nets at [llength $pins] pins without access routed again"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router stops after 24 iterations: run T17's closure reached 20
# violations in its 16th and then moved between 19 and 25 through its 62nd,
# 1 h 40 min later, and what it leaves stands in the route report.
set drt_args [list -output_drc $reports/${stem}_drc.rpt \
                  -droute_end_iter 24 -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
    lappend drt_args -or_seed $::env(OR_SEED)
}
proc closure_route_attempt {} {
    set ::drt_failed [catch {detailed_route {*}$::drt_args} ::drt_message]
}
tee -variable drt_output closure_route_attempt

# A stop names its pins for the next attempt, and the session ends without
# a database.
if {$drt_failed} {
    set named {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $drt_output] {
        lappend named $pin
    }
    if {![llength $named]} {
        utl::error FLW 916 "closure route stopped without naming a pin: $drt_message"
    }
    set channel [open $pins_file a]
    puts $channel [join $named \n]
    close $channel
    utl::warn FLW 917 "closure route stopped ($drt_message) at [join $named {, }]"
    exit 1
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# Antennas of this route: run T18b's last two rounds repaired the antennas
# of their input and then left 4 and 5 nets over the rule with their own
# route, which sign-off found. Nets over the rule after the route get
# diodes, with every placed cell LOCKED, and the router runs again on them,
# as the flow's own route stage does, twice at most.
for {set pass 1} {$pass <= 2} {incr pass} {
    set over [check_antennas -report_file $reports/${stem}_antennas_$pass.log]
    if {!$over} {
        break
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set diodes [repair_antennas -ratio_margin 0]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 954 "closure route: $over nets over the antenna rule after the route, $diodes diodes (pass $pass)"
    if {!$diodes} {
        break
    }
    if {[catch {detailed_route {*}$::drt_args} message]} {
        utl::warn FLW 957 "closure route: the route after the antenna diodes stopped ($message)"
        break
    }
}
check_antennas -report_file $reports/${stem}_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $results/${stem}_routed.odb
