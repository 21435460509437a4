# ============================================================================
# cts.mk -- top clock tree settings
# ============================================================================

# SRAM clock pins are held off the tree builder, and clock_tree.tcl joins
# them to the register tree ahead of the port budgets and repair.
export PRE_CTS_TCL = flow/rae_top/pre_cts.tcl

# The tree's wider rule on 1,326 clock nets left global route at 58,000
# overflow until the router dropped it net by net (run T5), so the tree is
# built on default wires. The stock arguments are repeated, since CTS_ARGS
# replaces them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
