# ============================================================================
# config.mk -- top-level flow settings
# ============================================================================

export DESIGN_NAME     = rae_top
export DESIGN_NICKNAME = rae_top

include flow/common/common.mk

export VERILOG_FILES = $(design_files)
export SDC_FILE      = constraints/rae_top.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# SRAM views are run-time copies under build/rae_top/kit, and each partition
# is the abstract of the routed rae_corr, one Liberty view per corner.
KIT        = build/rae_top/kit
SRAM_HOME  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS      = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
CORR_VIEWS = build/rae_corr/views
SRAM_LIBS  = $(foreach sram,$(SRAMS),$(KIT)/$(sram)_TT_1p8V_25C.lib)

# Synthesis keeps rae_corr a black box from its RTL ports: the slang
# reader gives its instances a parameter that the Liberty cell lacks, which
# stops the hierarchy check ahead of any hook. The partition's views are
# read by OpenROAD only, one Liberty view per corner.
export SYNTH_BLACKBOXES     = rae_corr
export ADDITIONAL_LIBS      = $(SRAM_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIBS) $(CORR_VIEWS)/rae_corr_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIBS) $(CORR_VIEWS)/rae_corr_fast.lib

ifeq ($(RAE_EARLY),1)
# The early netlist is checked before the partition has views.
export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(KIT)/$(sram).lef)
else
export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(KIT)/$(sram).lef) $(KIT)/rae_corr.lef
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_HOME)/gds/$(sram).gds) $(CORR_VIEWS)/rae_corr.gds
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ABC_AREA       = 0
export ADDER_MAP_FILE =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline lives with the floorplan's own inputs, so that a change of
# outline does not run synthesis again.
include flow/rae_top/floorplan.mk
export MACRO_PLACEMENT_TCL = flow/rae_top/floorplan.tcl

# The script's own SRAM halo. floorplan.tcl places every macro and then
# stands in for the macro placer.
export MACRO_PLACE_HALO    = 10 10

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER = met5
export PLACE_DENSITY     = 0.45

# Timing-driven placement spent over ten minutes in its first resizer pass
# on the 2.4 mm die without a progress line, so placement is driven by wire
# length and the boundary registers are moved to their pins by hook.
export GPL_TIMING_DRIVEN = 0


# Boundary registers, the scan enable and reset trees, scan chains and the
# ECO spares follow global placement.
export POST_GLOBAL_PLACE_TCL = flow/rae_top/global_place.tcl

# SRAM clock pins are held off the tree builder, and clock_tree.tcl joins
# them to the register tree ahead of the port budgets and repair.
export PRE_CTS_TCL = flow/rae_top/pre_cts.tcl

# Routing resources for the top, whose logic lies in strips between macros.
export PRE_GLOBAL_ROUTE_TCL = flow/rae_top/pre_global_route.tcl

# Partition instances lose the slang reader's stray parameter.
export SYNTH_CANONICALIZE_TCL = flow/rae_top/synth_canonicalize.tcl
