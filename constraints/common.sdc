# ============================================================================
# common.sdc -- mode selection and sign-off SDC helper
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off names the mode. The flow's own runs time func with scan_en and
# scan_mode left free, so that shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode    $::env(SIGNOFF_MODE)
    set scan_pinned 1
} else {
    set sdc_mode    func
    set scan_pinned 0
}
if {$sdc_mode ni {func shift}} {
    error "unknown constraint mode '$sdc_mode': expected func or shift"
}

# Timing views of a hardened block are written without a driving cell on
# the clock, because write_timing_model would count it into every arc.
set sdc_views [expr {[info exists ::env(RAE_VIEWS)] && $::env(RAE_VIEWS)}]

# ----------------------------------------------------------------------------
# Sign-off helper
# ----------------------------------------------------------------------------

# The helper ships beside the signoff command, so it is found from the
# command's resolved path on every machine.
if {[info commands at_mean_arrival] eq ""} {
    set signoff_command [auto_execok signoff]
    if {$signoff_command eq ""} {
        error "signoff is not on PATH, so its SDC helper can't be found"
    }
    set signoff_helper [file join [file dirname [file dirname [exec readlink -f [lindex $signoff_command 0]]]] sdc.tcl]
    if {![file readable $signoff_helper]} {
        error "signoff SDC helper not found at $signoff_helper"
    }
    source $signoff_helper
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
