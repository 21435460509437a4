# ============================================================================
# config.mk -- correlator partition flow settings
# ============================================================================

export DESIGN_NAME     = rae_corr
export DESIGN_NICKNAME = rae_corr

include flow/common/common.mk

export VERILOG_FILES = $(design_files)
export SDC_FILE      = constraints/rae_corr.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Lanes keep their own hierarchy, so equal registers of different lanes
# are not merged into one.
export SYNTH_HIERARCHICAL = 1

# The stock adder map builds the accumulators' carry chains from ripple
# full adders, which left 0.23 ns of setup slack after placement. Without
# it Yosys maps a parallel-prefix carry, which left 5.4 ns before placement
# for 7% more area (figures from the first partition netlist). The delay-mapping ABC script (ABC_AREA = 1, -noabc)
# needed a third more area, a side that the top's columns can't take.
export ABC_AREA       = 0
export ADDER_MAP_FILE =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Side at 52% utilization, counted with scan flip-flops:
#   synthesized cell area                        177,223.7 um2
#   4,425 flip-flops x 6.256 (sdfxtp, sdfrtp)     27,682.8 um2
#   4 flip-flops x 7.507 (sdfstp_1 over dfstp_1)      30.0 um2
#   total with scan                              204,936.5 um2
#   core area at 52%                             394,108.7 um2, side 627.8 um
# The side is taken to the nearest whole row, 231 rows of 2.72 um, 628.32 um,
# which gives 51.9% at the floorplan. The outline is fixed with the RTL.
export DIE_AREA  = 0 0 628.32 628.32
export CORE_AREA = 0 0 628.32 628.32

export POST_PDN_TCL = flow/rae_corr/pdn_pins.tcl

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER = met4
export PLACE_DENSITY     = 0.60
