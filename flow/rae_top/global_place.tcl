# ============================================================================
# global_place.tcl -- top hooks after global placement
# ============================================================================

source flow/rae_top/sprt_fold.tcl
source flow/rae_top/shared_registers.tcl
source flow/rae_top/pin_registers.tcl
source flow/rae_top/fanout_trees.tcl
source flow/rae_top/scan.tcl
source flow/rae_top/spares.tcl
