# ============================================================================
# common.mk -- flow settings shared by every level
# ============================================================================

export PLATFORM  = sky130hd
export NUM_CORES ?= 8

SKY130_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
FLOW_SCRIPTS = flow/common

# Design files are listed once, in the level's design JSON.
design_files = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' designs/$(DESIGN_NAME).json files)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SKY130_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(SKY130_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_FAST_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Only flip-flops with a scan twin of the same footprint family are mapped.
export DONT_USE_CELLS = \
    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 \
    sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__dfxbp_2 \
    sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__dfrbp_2 \
    sky130_fd_sc_hd__dfsbp_1 sky130_fd_sc_hd__dfsbp_2 \
    sky130_fd_sc_hd__dfbbp_1 sky130_fd_sc_hd__dfbbn_1 sky130_fd_sc_hd__dfbbn_2

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL            = flow/$(DESIGN_NAME)/pdn.tcl
export IO_CONSTRAINTS     = flow/$(DESIGN_NAME)/pins.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = flow/$(DESIGN_NAME)/scan.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the built tree, so timing is repaired only once
# the constraints have been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/padding.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export RAE_SDC                = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.05

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Routed nets and antenna diodes add load after the last repair, which put
# 156 pins over the slew limit at sign-off; repair leaves room for them.
export SLEW_MARGIN = 30
export CAP_MARGIN  = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = met1
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl

# Antennas are repaired in the post global route hook, with a margin.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
