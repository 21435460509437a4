# ============================================================================
# spares.tcl -- spare gates and flip-flops beside each SPRT updater
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Spare kit for one updater: the dwell-limit change needs a compare, a
# force to reject and a status bit.
set spare_kit {
    sky130_fd_sc_hd__nand2_2 6
    sky130_fd_sc_hd__nor2_2  6
    sky130_fd_sc_hd__inv_2   4
    sky130_fd_sc_hd__xnor2_2 4
    sky130_fd_sc_hd__a21oi_2 4
    sky130_fd_sc_hd__mux2_2  4
    sky130_fd_sc_hd__dfrtp_1 6
}

foreach updater {0 1 2 3} {
    # centre of the updater's own cells, by instance name
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "u_sprt$updater.*" [$inst getName]] && [$inst isPlaced]} {
            lassign [$inst getLocation] ix iy
            incr x $ix
            incr y $iy
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 951 "no placed cells found for u_sprt$updater"
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]

    # every spare input is tied low by one tie cell of its group
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] "spare_tie_$updater"]
    set tie_net [odb::dbNet_create $block "spare_low_$updater"]
    [$tie findITerm LO] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED

    set index 0
    foreach {master number} $spare_kit {
        for {set copy 0} {$copy < $number} {incr copy} {
            set spare [odb::dbInst_create $block [$db findMaster $master] "spare_${updater}_$index"]
            foreach term [$spare getITerms] {
                if {[$term isInputSignal]} {
                    $term connect $tie_net
                }
            }
            $spare setLocation $x $y
            $spare setPlacementStatus PLACED
            # A dont_touch cell is skipped by global_connect, which left the
            # supply pins of every spare gate on no net (sign-off grid check,
            # run T8), so they are joined here.
            foreach {pin net} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
                [$spare findITerm $pin] connect [$block findNet $net]
            }
            # The tree builder stops at a dont_touch flip-flop, so only
            # gates are kept from the optimizer.
            if {![string match *df* $master]} {
                set_dont_touch [get_cells [$spare getName]]
            }
            incr index
        }
    }
    utl::info FLW 952 "u_sprt$updater: $index spares"
}
