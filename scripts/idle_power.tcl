# ============================================================================
# idle_power.tcl -- standard-cell power for each activity file
# ============================================================================

# Run by idle_power.py in sta, which sets the POWER_* variables.

proc stop {message} {
    puts "FAIL idle_power: $message"
    exit 1
}

proc require {path what} {
    if {$path eq "" || ![file readable $path]} {
        stop "$what not found: '$path'"
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set top        $::env(POWER_TOP)
set corner     $::env(POWER_CORNER)
set netlists   $::env(POWER_NETLISTS)
set libraries  $::env(POWER_LIBERTY)
set sdc        $::env(POWER_SDC)
set activities $::env(POWER_ACTIVITY)

sta::set_thread_count 4
foreach library $libraries {
    require $library "Liberty"
    read_liberty $library
}
foreach netlist $netlists {
    require $netlist "netlist"
    read_verilog $netlist
}
link_design $top

# Parasitics are given as {instance file} pairs, with "." for the top.
foreach {instance spef} $::env(POWER_SPEF) {
    require $spef "parasitics"
    if {$instance eq "."} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}

set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE)   typical
set ::clock_tree_built 1
require $sdc "constraints"
if {[catch {source $sdc} message]} {
    stop "reading $sdc failed: $message"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

proc p {name density duty} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        incr ::missed
        if {$::missed <= 5} {
            puts "missing pin $name"
        }
        return
    }
    sta::set_power_pin_activity $pin $density $duty
    incr ::annotated
}

foreach {label activity} $activities {
    require $activity "activity of the $label run"
    set ::missed 0
    set ::annotated 0
    source $activity
    puts "ANNOTATED $label $::annotated MISSED $::missed"

    sta::redirect_string_begin
    report_power -digits 6
    set report [sta::redirect_string_end]
    puts $report
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
            stop "no $group row in the power report of the $label run"
        }
        if {![string is double -strict $total]} {
            stop "$group power of the $label run is not a number: '$total'"
        }
        puts [format "POWER %s %s %.9g" $label $group $total]
    }
}
