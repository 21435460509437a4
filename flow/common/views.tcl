# ============================================================================
# views.tcl -- one hand-off view of a routed level per session
# ============================================================================

set level   $::env(VIEW_LEVEL)
set results $::env(VIEW_RESULTS)
set out     $::env(VIEW_OUT)
set kind    $::env(VIEW_KIND)
set corner  $::env(VIEW_CORNER)
set stage   $::env(VIEW_STAGE)
set mode    $::env(VIEW_MODE)

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {
    slow    {sky130_fd_sc_hd__ss_100C_1v60 max}
    typical {sky130_fd_sc_hd__tt_025C_1v80 nom}
    fast    {sky130_fd_sc_hd__ff_n40C_1v95 min}
}
lassign [dict get $corners $corner] library rc

read_liberty $kit_lib/$library.lib
foreach macro_lib [split [string trim $::env(VIEW_MACRO_LIBS_[string toupper $corner])]] {
    if {$macro_lib ne ""} {
        read_liberty $macro_lib
    }
}
read_db $results/$stage.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A view of the post-tree database, for a top that starts before the level
# is routed, rests on placement estimates and has no SPEF.
set spef $out/${level}_$corner.spef
if {$stage ne "6_final"} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
} elseif {$kind eq "spef"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $spef
    exit
}
if {$stage eq "6_final"} {
    if {![file exists $spef]} {
        error "views: $spef must be written before the $kind view"
    }
    read_spef $spef
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Views come from the constraints of the mode that was signed off, with
# scan_en and scan_mode held by case analysis, without a driving cell on the
# clock, and with the tree built. Mode both leaves the scan ports free and
# times func, as the flow does.
set ::env(RAE_VIEWS) 1
if {$mode eq "both"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
} elseif {$mode in {func shift}} {
    set ::env(SIGNOFF_MODE) $mode
} else {
    error "views: unknown mode $mode"
}
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

switch $kind {
    lib {
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
    }
    abstract {
        write_abstract_lef -bloat_occupied_layers $out/$level.lef
        write_verilog $out/$level.v
        write_sdc -no_timestamp $out/$level.sdc
    }
    sdc {
        write_sdc -no_timestamp $out/${level}_$mode.sdc
    }
    default {
        error "views: unknown view $kind"
    }
}
