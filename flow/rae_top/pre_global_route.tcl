# ============================================================================
# pre_global_route.tcl -- top routing resources for global route
# ============================================================================

# The partition's derating (0.60 and 0.45 on met1 and met2) left the top's
# global route with 24,000 and 18,000 overflow on those layers in strips of
# logic at about a third of the die's area, and pushed nets over the banks
# (run T2 probe). The top's cells are less dense than the partition's, so
# its lower layers keep more of their tracks.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_global_routing_layer_adjustment met5 0.10

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The router swung between about 1,000 and 3,000 overflow over its last
# iterations and ended at 2,586, mostly where the partitions' pins and the
# channel between the middle banks meet the west strip (run T7). The rest
# is left to the detailed router, whose result the DRC checks judge. The
# command clears the setting at every call, and the flow's incremental
# routes don't give it, so each call here adds it.
rename global_route global_route_stock
proc global_route {args} {
    if {"-allow_congestion" ni $args} {
        lappend args -allow_congestion
    }
    global_route_stock {*}$args
}

# Every incremental global route after a repair ran its congestion
# iterations again on that residue and took 15 to 20 minutes (run T7), so
# the flow's repairs at this stage are left out and the top's own hook only
# checks. Timing and antennas are repaired after detailed routing.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
set ::env(POST_GLOBAL_ROUTE_TCL) flow/rae_top/post_global_route.tcl
