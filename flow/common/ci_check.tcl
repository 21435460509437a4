# ============================================================================
# ci_check.tcl -- constraint, macro and supply checks on a placed level
# ============================================================================

set level $::env(CHECK_LEVEL)
set odb   $::env(CHECK_ODB)
set kit   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set failures 0

proc fail {message} {
    puts "CI FAIL: $message"
    incr ::failures
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {slow fast} {
    foreach lib [split [string trim [expr {[info exists ::env(CHECK_LIBS_[string toupper $corner])] ? $::env(CHECK_LIBS_[string toupper $corner]) : ""}]]] {
        if {$lib ne ""} {
            read_liberty -corner $corner $lib
        }
    }
}
read_db $odb

# A name that matches nothing is only a warning to the timer, so warnings
# of that kind are counted from the log of the SDC read.
set sdc_log [file join [file dirname $odb] ci_sdc.log]
log_begin $sdc_log
read_sdc constraints/$level.sdc
log_end
set handle [open $sdc_log]
foreach line [split [read $handle] "\n"] {
    if {[regexp {not found|matches no|No (ports|pins|cells|nets|clocks) matched} $line]} {
        fail "constraint matches nothing: $line"
    }
}
close $handle

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

log_begin [file join [file dirname $odb] ci_check_setup.log]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
log_end
set handle [open [file join [file dirname $odb] ci_check_setup.log]]
set setup_text [read $handle]
close $handle
if {[string trim $setup_text] ne ""} {
    fail "check_setup:\n$setup_text"
}

# ----------------------------------------------------------------------------
# Macros and placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        fail "macro [$inst getName] is not placed"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro [$inst getName] lies outside the die"
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    fail "[llength $open_supplies] supply pins on no net, such as [lrange $open_supplies 0 4]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {$failures} {
    puts "CI CHECK FAILED: $failures problems in $level"
    exit 1
}
puts "CI CHECK PASSED: $level"
