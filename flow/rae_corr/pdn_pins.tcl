# ============================================================================
# pdn_pins.tcl -- correlator partition supply pins on met4 only
# ============================================================================

# The met1 rails run to the die edge, because the core fills the die, and
# the grid generator makes a pin shape where each one meets it. Those
# shapes are dropped, so the top joins the partition over the met4 straps
# alone.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set kept {}
    set dropped 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq "met4"} {
                lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                incr dropped
            }
        }
        odb::dbBPin_destroy $bpin
    }

    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
    utl::info FLW 941 "$net_name: [llength $kept] met4 pin shapes kept, $dropped others dropped"
}
