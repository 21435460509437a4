# ============================================================================
# synth_canonicalize.tcl -- top netlist fix-ups before synthesis
# ============================================================================

# The slang reader keeps the partition's generate variable as a parameter
# of each black-boxed rae_corr instance, which no netlist reader accepts.
setparam -unset lane t:rae_corr
