# ============================================================================
# scan.tcl -- correlator partition scan chains
# ============================================================================

source flow/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Six chains on clk, one per horizontal band, each entering and leaving on
# the west edge. The partition has no synchronizer, so nothing is excluded.
set chain_count 6
set chains [scan_bands [scan_flops] $chain_count 20.0]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set last_q  [scan_stitch [scan_input_net "scan_in\[$chain\]"] $members]
    scan_output_from "scan_out\[$chain\]" $last_q
    utl::info FLW 921 "scan chain $chain: [llength $members] flip-flops"
}
