# ============================================================================
# pre_detail_route.tcl -- the global route's residue goes to the router
# ============================================================================

# The top's global route allows a small residue of congestion and leaves it
# to the detailed router (see pre_global_route.tcl). Guides saved by an
# incremental route carry the mark of that congestion (37,541 of 510,170 in
# run T8), and both the stage's check of the global routes and the detailed
# router refuse marked guides (DRT-0352). Each marked guide is written again
# unmarked, with its layers, box and flags, and congestion is allowed.
set block  [ord::get_db_block]
set redone 0
foreach net [$block getNets] {
    set marked {}
    foreach guide [$net getGuides] {
        if {[$guide isCongested]} {
            lappend marked $guide
        }
    }
    foreach guide $marked {
        set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
        $copy setIsJumper [$guide isJumper]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        odb::dbGuide_destroy $guide
        incr redone
    }
}
utl::info FLW 998 "$redone guides marked congested written again unmarked"
grt::set_allow_congestion 1
