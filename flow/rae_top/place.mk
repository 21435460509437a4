# ============================================================================
# place.mk -- top placement settings
# ============================================================================

# The die is about 20% used. At a target density of 0.45 the window builder
# packed under the lowest bank, where its 32 gated satellite clocks and
# tables overflowed global route by about 8,000 (run T5), so cells spread to
# 0.35.
export PLACE_DENSITY = 0.35

# Timing-driven placement spent over ten minutes in its first resizer pass
# on the 2.4 mm die without a progress line, so placement is driven by wire
# length and the boundary registers are moved to their pins by hook.
export GPL_TIMING_DRIVEN = 0

# Updaters and shared thresholds, boundary registers, the scan enable and
# reset trees, scan chains and the ECO spares follow global placement.
export POST_GLOBAL_PLACE_TCL = flow/rae_top/global_place.tcl

# Buffers in the bank column's channels are moved beside it first.
export PRE_DETAIL_PLACE_TCL = flow/rae_top/detail_place.tcl
