# ============================================================================
# pre_global_route.tcl -- routing resources for global route
# ============================================================================

# Lower layers are derated harder than the stock 0.2 to leave the detailed
# router room for pin access. Set here, the placer never sees them.
set_global_routing_layer_adjustment met1 0.60
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15
if {[[ord::get_db_tech] findLayer met5] ne "NULL" && $::env(MAX_ROUTING_LAYER) eq "met5"} {
    set_global_routing_layer_adjustment met5 0.15
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
