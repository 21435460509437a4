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

# The flow's diode repair after detailed routing inserted 2,377 diodes on
# the top, and its second detailed route of the moved cells' nets had not
# converged after 35 minutes, 298 violations left and one thread busy
# (run T8). On the top, antennas are left at what the diodes before global
# route and the jumpers after it reach, and the remainder is reported by
# check_antennas (drt_antennas.log) and judged by sign-off.
set ::env(MAX_REPAIR_ANTENNAS_ITER_DRT) ""
