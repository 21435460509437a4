# ============================================================================
# closure_corners.tcl -- the closure's corners: slow, typical and fast
# ============================================================================

# Sourced ahead of the flow's load.tcl by closure.tcl and closure_timing.tcl.
# The flow's stages time the slow and fast corners; the sign-off run times
# setup and hold at ss, tt and ff. Run T21's third closure round (commit
# e0eab0f) read hold +0.049 ns at ss and ff, and its sign-off run -0.098
# ns at tt on 35 endpoints: scan paths between builder entries whose gated
# clocks lie 3.2 ns apart at tt, repaired with delay cells that hold at ss
# and ff only. The closure therefore reads the typical corner as well, on
# the slow corner's Liberty list with each slow view named for tt.
set ::env(CORNERS) "slow typical fast"
set ::env(TYPICAL_LIB_FILES) [string map {ss_100C_1v60 tt_025C_1v80 _slow.lib _typical.lib} \
                                  $::env(SLOW_LIB_FILES)]
foreach lib $::env(TYPICAL_LIB_FILES) {
    if {![file exists $lib]} {
        error "closure: typical Liberty $lib is missing"
    }
}

# Corner and the kit's OpenRCX rules for its extraction.
set ::closure_corners {slow max typical nom fast min}

# Extracts every corner of DATABASE into PREFIX_CORNER.spef, each in a
# session of its own (extract_corner in closure_procs.tcl), and returns a
# dict corner -> SPEF.
proc closure_extract_all {database prefix} {
    set spefs [dict create]
    foreach {corner rc} $::closure_corners {
        set spef ${prefix}_$corner.spef
        extract_corner $database $corner $rc $spef
        dict set spefs $corner $spef
    }
    return $spefs
}

proc closure_read_spefs {spefs} {
    dict for {corner spef} $spefs {
        read_spef -corner $corner $spef
    }
}
