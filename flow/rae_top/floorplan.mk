# ============================================================================
# floorplan.mk -- top outline
# ============================================================================

# A 1.3:1 outline, its height set by the four banks stacked in the spine
# (4 x 416.5 um of bank, three channels of about 100 um and one of about
# 70 um above them) and a band of about 190 um under them for the
# scheduler and the east-west traffic. Both sides are whole sites and rows
# (6,303 x 0.46 um, 820 x 2.72 um).
export DIE_AREA            = 0 0 2899.38 2230.40
export CORE_AREA           = 0 0 2899.38 2230.40

# The flow reads the routing copies of the macros' views, without their met4
# obstructions, which floorplan.tcl draws as the top's own (see
# flow/common/route_obstructions.py). Sign-off keeps the kit copies. The
# early netlist check reads no partition view.
ifneq ($(RAE_EARLY),1)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT)/route/$(sram).lef) $(KIT)/route/rae_corr.lef
endif

# The met5 strap offset (flow/rae_top/pdn.tcl): empty to take the one with
# the widest gap to the SRAM pin rows, or a figure in um to draw by hand.
export RAE_MET5_OFFSET = 27.20
