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
