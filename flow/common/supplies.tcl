# ============================================================================
# supplies.tcl -- supply pins of cells added by the stage
# ============================================================================

# Buffers, scan and repair cells come in without supply connections, which
# the stock flow adds only at the final report.
global_connect
