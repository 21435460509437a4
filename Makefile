# ============================================================================
# Makefile -- Balmhorn-RAE implementation flow and sign-off
# ============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec

# Eight threads keep runs repeatable; a second run beside it gets four.
NUM_CORES ?= 8
export NUM_CORES

LEVELS = rae_corr rae_top
STAGE  = flow/common/stage.sh

results = build/$(1)/results/sky130hd/$(1)/base
json_files = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

synth_inputs     = $(call json_files,$(1)) flow/common/common.mk \
                   $(wildcard flow/$(1)/synth_canonicalize.tcl) \
                   flow/$(1)/config.mk constraints/common.sdc constraints/$(1).sdc \
                   $(sram_views_$(1))
floorplan_inputs = flow/common/scan_swap.tcl flow/$(1)/pins.tcl flow/$(1)/pdn.tcl \
                   $(wildcard flow/$(1)/floorplan.tcl flow/$(1)/floorplan.mk flow/$(1)/pdn_pins.tcl) \
                   $(partition_views_$(1))

# The design description's file list is hashed through the files, so that
# a change to its bench section does not run synthesis again. Synthesis
# reads only the SRAM copies, and rae_corr stays a black box from
# its RTL ports, so the top is synthesized before the partition has views.
# Its abstract and Liberty views come in at the floorplan.
SRAM_NAMES = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
sram_views_rae_top = $(foreach sram,$(SRAM_NAMES),build/rae_top/kit/$(sram).lef \
                       build/rae_top/kit/$(sram)_TT_1p8V_25C.lib)
partition_views_rae_top = build/rae_top/kit/rae_corr.lef \
                          $(foreach corner,slow typical fast,build/rae_corr/views/rae_corr_$(corner).lib) \
                          $(foreach master,$(SRAM_NAMES) rae_corr,build/rae_top/kit/route/$(master).lef) \
                          build/rae_top/kit/route/met4_obstructions.tcl flow/common/route_obstructions.py
place_inputs     = flow/common/scan_stitch.tcl flow/$(1)/scan.tcl flow/common/padding.tcl \
                   $(wildcard flow/$(1)/place.mk flow/$(1)/fanout_trees.tcl flow/$(1)/sprt_fold.tcl flow/$(1)/shared_registers.tcl \
                     flow/$(1)/detail_place.tcl) \
                   flow/common/supplies.tcl \
                   $(wildcard flow/$(1)/spares.tcl flow/$(1)/global_place.tcl flow/$(1)/pin_registers.tcl)
cts_inputs       = flow/common/post_cts.tcl $(wildcard flow/$(1)/clock_tree.tcl flow/$(1)/cts.mk) \
                   $(wildcard flow/$(1)/pre_cts.tcl)
grt_inputs       = flow/common/pre_global_route.tcl flow/common/post_global_route.tcl \
                   $(wildcard flow/$(1)/pre_global_route.tcl flow/$(1)/post_global_route.tcl)
route_inputs     = $(wildcard flow/$(1)/pre_detail_route.tcl flow/$(1)/post_detail_route.tcl)

# A level's own hooks around detailed routing (the top's: congestion allowed
# to the router, timing closure after it) are given to the flow on its
# command line, so that the settings every stage reads stay unchanged.
route_hook = $(if $(wildcard flow/$(1)/pre_detail_route.tcl),PRE_DETAIL_ROUTE_TCL=flow/$(1)/pre_detail_route.tcl) \
             $(if $(wildcard flow/$(1)/post_detail_route.tcl),POST_DETAIL_ROUTE_TCL=flow/$(1)/post_detail_route.tcl)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The top's routed database goes through a closure stage of its own
# (flow/common/closure.tcl) before it is finished; the partition's is
# finished as routed.
finish_after_rae_corr = route
finish_after_rae_top  = closure3

define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-finish $(1)

$(1)-synth: $(1)-synth-kit
	$(STAGE) $(1) synth - $(call results,$(1))/1_2_yosys.v \
	    "do-yosys-canonicalize do-yosys" $(call synth_inputs,$(1))

# The netlist's database reads every abstract, so it opens the floorplan.
$(1)-floorplan: $(1)-synth $(1)-kit
	$(STAGE) $(1) floorplan synth $(call results,$(1))/2_floorplan.odb \
	    "do-1_synth do-floorplan" $(call floorplan_inputs,$(1))

$(1)-place: $(1)-floorplan
	$(STAGE) $(1) place floorplan $(call results,$(1))/3_place.odb \
	    do-place $(call place_inputs,$(1))

$(1)-cts: $(1)-place
	$(STAGE) $(1) cts place $(call results,$(1))/4_cts.odb \
	    do-cts $(call cts_inputs,$(1))

$(1)-grt: $(1)-cts
	$(STAGE) $(1) grt cts $(call results,$(1))/5_1_grt.odb \
	    do-5_1_grt $(call grt_inputs,$(1))

$(1)-route: $(1)-grt
	$(STAGE) $(1) route grt $(call results,$(1))/5_route.odb \
	    "do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(call route_hook,$(1))" $(call route_inputs,$(1))

$(1)-finish: $(1)-$(finish_after_$(1))
	$(STAGE) $(1) finish $(finish_after_$(1)) $(call results,$(1))/6_final.gds \
	    "do-finish do-gds"

$(1): $(1)-finish
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Timing closure on the top's saved routed database, as an engineering
# change, in three rounds: the second moves port-register clocks again on
# the first round's routed clock changes, and the third repairs setup and
# hold on the second's. The last result is copied to 5_route.odb for the
# finishing stage.
closure_inputs = flow/common/closure.tcl flow/common/closure_procs.tcl flow/common/closure_buffers.tcl \
                 flow/common/closure_guides.tcl flow/common/closure_route.tcl \
                 flow/common/closure_timing.tcl flow/common/closure_spef.tcl $(wildcard flow/rae_top/closure_clocks.tcl flow/rae_top/closure_branches.tcl)

.PHONY: rae_top-closure rae_top-closure2 rae_top-closure3
rae_top-closure: rae_top-route
	$(STAGE) rae_top closure route $(call results,rae_top)/5_4_closure.odb \
	    "run RUN_SCRIPT=flow/common/closure.tcl RUN_LOG_NAME_STEM=5_4_closure" $(closure_inputs)

rae_top-closure2: rae_top-closure
	CLOSURE_STEM=5_5_closure CLOSURE_INPUT=5_4_closure.odb CLOSURE_CLOCKS=1 \
	$(STAGE) rae_top closure2 closure $(call results,rae_top)/5_5_closure.odb \
	    "run RUN_SCRIPT=flow/common/closure.tcl RUN_LOG_NAME_STEM=5_5_closure" $(closure_inputs)

rae_top-closure3: rae_top-closure2
	CLOSURE_STEM=5_6_closure CLOSURE_INPUT=5_5_closure.odb CLOSURE_CLOCKS=0 \
	$(STAGE) rae_top closure3 closure2 $(call results,rae_top)/5_6_closure.odb \
	    "run RUN_SCRIPT=flow/common/closure.tcl RUN_LOG_NAME_STEM=5_6_closure" $(closure_inputs)

# ----------------------------------------------------------------------------
# Run-time kit copies
# ----------------------------------------------------------------------------

# The partition uses the kit as installed.
.PHONY: rae_corr-kit rae_corr-synth-kit
rae_corr-kit rae_corr-synth-kit:
	@mkdir -p build/rae_corr/kit

# The top's SRAM views lose their 0.04 ns pin slew limit and gain antenna
# gate areas, and the partition's abstract joins them. The partition views
# come from rae_corr-views, or from rae_corr-views-cts before routing.
.PHONY: rae_top-kit rae_top-synth-kit
rae_top-synth-kit:
	@mkdir -p build/rae_top/kit
	tclsh flow/common/kit_copies.tcl build/rae_top/kit -

# The flow itself reads routing copies of the macros' views, whose met4
# obstructions the floorplan draws instead (flow/common/route_obstructions.py).
rae_top-kit: build/rae_corr/views/rae_corr.lef
	@mkdir -p build/rae_top/kit
	tclsh flow/common/kit_copies.tcl build/rae_top/kit build/rae_corr/views
	$(PYTHON_EXE) flow/common/route_obstructions.py build/rae_top/kit $(SRAM_NAMES) rae_corr



# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, LEF, Liberty per corner (each in a session of its own), netlist,
# SPEF per corner and SDC of each mode, written from the routed database.
# The top's views time the SRAMs on their typical view at every corner, as
# the flow does, and the partitions on their own view of each corner.
view_env_rae_corr = VIEW_LIB_MODE=both
view_env_rae_top  = VIEW_LIB_MODE=func \
                    $(foreach corner,slow typical fast,VIEW_MACRO_LIBS_$(shell echo $(corner) | tr a-z A-Z)="$(foreach sram,$(SRAM_NAMES),build/rae_top/kit/$(sram)_TT_1p8V_25C.lib) build/rae_corr/views/rae_corr_$(corner).lib")

define view_rules
.PHONY: $(1)-views
$(1)-views: $(1)-finish
	@mkdir -p build/$(1)/views
	$(view_env_$(1)) flow/common/views.sh $(1) $(call results,$(1)) build/$(1)/views
endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# Estimated partition views from the built tree, so the top can start
# before the partition is routed.
.PHONY: rae_corr-views-cts
rae_corr-views-cts: rae_corr-cts
	@mkdir -p build/rae_corr/views
	$(view_env_rae_corr) flow/common/views.sh rae_corr $(call results,rae_corr) build/rae_corr/views 4_cts

.PHONY: views
views: $(addsuffix -views,$(LEVELS))

# A clean checkout builds the partition's views before the top needs them.
build/rae_corr/views/rae_corr.lef:
	$(MAKE) rae_corr-views

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The top's feed points in signoff/rae_top.toml are this target's output.
.PHONY: power-sources
power-sources: rae_top-floorplan
	POWER_ODB=$(call results,rae_top)/2_floorplan.odb openroad -exit -no_init scripts/power_sources.tcl

.PHONY: signoff signoff-rae_corr signoff-rae_top
signoff-rae_corr: rae_corr-finish
	signoff run signoff/rae_corr.toml

signoff-rae_top: rae_top-finish
	signoff run signoff/rae_top.toml

# Every level is built first, then each is judged in order (the top's
# levels check reads the partition's run), and the project's own scripts
# follow. A failing level does not stop the others; the target fails at
# the end if any did.
signoff:
	$(MAKE) rae_corr rae_corr-views rae_top rae_top-views eco
	status=0; \
	signoff run signoff/rae_corr.toml || status=1; \
	signoff run signoff/rae_top.toml || status=1; \
	signoff run signoff/rae_top_eco.toml || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The partition through global placement, held to its constraints, then
# each level's constraints by the early sign-off run.
.PHONY: ci-flow
ci-flow: rae_corr-place
	flow/common/ci_check.sh rae_corr $(call results,rae_corr)/3_place.odb
	signoff run signoff/rae_corr.toml --early $(call results,rae_corr)/3_place.odb \
	    --out build/signoff_runs/ci_rae_corr_early
	$(MAKE) rae_top-synth-early
	signoff run signoff/rae_top.toml --early build/rae_top/results/sky130hd/rae_top/early/1_2_yosys.v \
	    --out build/signoff_runs/ci_rae_top_early

# The top's netlist with rae_corr as a black box, for its early check
# before the partition has views.
.PHONY: rae_top-synth-early
rae_top-synth-early:
	@mkdir -p build/rae_top/kit build/rae_top/logs
	tclsh flow/common/kit_copies.tcl build/rae_top/kit -
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/rae_top/config.mk WORK_HOME=build/rae_top \
	    FLOW_VARIANT=early RAE_EARLY=1 do-yosys-canonicalize do-yosys > build/rae_top/logs/synth_early.log 2>&1

# ----------------------------------------------------------------------------
# Own checks, engineering change and continuous integration
# ----------------------------------------------------------------------------

include flow/checks.mk
include flow/eco.mk
include flow/ci.mk
