# ============================================================================
# eco.mk -- truncated-test ECO on the signed-off top
# ============================================================================

ECO_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
ECO_OUT    ?= build/eco
# Threads of every ECO tool, held fixed so that a level flow can run beside it
ECO_THREADS = 6
# The ECO's design description names its files under build/eco/src, so
# the patched copy stays there when ECO_OUT is moved.
ECO_SRC     = build/eco/src
ECO_DESIGN ?= designs/rae_top_eco.json

# frozen top from the flow
ECO_TOP_RESULTS ?= build/rae_top/results/sky130hd/rae_top/base
ECO_START       ?= $(ECO_TOP_RESULTS)/6_final.odb
ECO_START_SDC   ?= $(ECO_TOP_RESULTS)/6_final.sdc

# synthesis of the patched RTL, with the top's own flow settings
ECO_SYNTH_HOME    ?= $(ECO_OUT)/synth
ECO_SYNTH_RESULTS  = $(ECO_SYNTH_HOME)/results/sky130hd/rae_top/eco
ECO_SYNTH          = $(ECO_SYNTH_RESULTS)/1_2_yosys.v

# the ECO database is finished by the flow's own report and GDS steps
ECO_FLOW_HOME    ?= $(ECO_OUT)/flow
ECO_FLOW_RESULTS  = $(ECO_FLOW_HOME)/results/sky130hd/rae_top/eco

ECO_KIT      = build/rae_top/kit
CORR_VIEWS   = build/rae_corr/views
KIT_LIB      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_VERILOG  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
PLATFORM_LEF = $(FLOW_HOME)/platforms/sky130hd/lef

ECO_SRAMS     = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
ECO_SRAM_LIBS = $(foreach sram,$(ECO_SRAMS),$(ECO_KIT)/$(sram)_TT_1p8V_25C.lib)
ECO_LEFS      = $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
                $(foreach sram,$(ECO_SRAMS),$(ECO_KIT)/$(sram).lef) $(ECO_KIT)/rae_corr.lef

eco_json = $(shell $(ECO_PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1))

# Units whose RTL the patch changes, and their instances in the top. The
# parenthesis of an instance is kept in a variable, away from make's parser.
ECO_MODULES   = $(filter-out rae_top,$(shell sed -n 's|^+++ b/rtl/\(.*\)\.sv$$|\1|p' eco/rtl.patch))
eco_paren    := (
ECO_INSTANCES = $(shell sed -n 's/^  \(rae_[a-z0-9_]*\) \(u_[a-z0-9_]*\) $(eco_paren).*/\1 \2/p' $(ECO_SRC)/rtl/rae_top.sv)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The frozen sources are copied and patched, and the bench cases are written
# again by the patched model.
.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model doc $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/tb.patch
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/interface.patch
	$(ECO_PYTHON) $(ECO_SRC)/model/gen_top_cases.py --out $(ECO_SRC)/tests/cases

# ----------------------------------------------------------------------------
# Top testbench on the patched RTL
# ----------------------------------------------------------------------------

ECO_BENCH = $(ECO_OUT)/bench

.PHONY: eco-bench
eco-bench: eco-src
	mkdir -p $(ECO_BENCH)/logs
	verilator --binary --timing -j 4 -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module $(call eco_json,$(ECO_DESIGN),[d["bench"]["top"]]) \
	    --Mdir $(ECO_BENCH)/obj -o bench \
	    $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	    $(foreach sram,$(ECO_SRAMS),$(SRAM_VERILOG)/$(sram).v) \
	    $(call eco_json,$(ECO_DESIGN),d["files"] + d["bench"]["files"]) > $(ECO_BENCH)/build.log 2>&1
	$(ECO_PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(ECO_DESIGN) > $(ECO_BENCH)/runs.txt
	status=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed -e 's/+cases=[^ ]*//; s/+//g; s/ *$$//; s/ /,/g'); \
	    $(ECO_BENCH)/obj/bench $$plusargs +period_ns=13.333 > $(ECO_BENCH)/logs/$$name.log 2>&1 || true; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_BENCH)/logs/$$name.log | tail -n 1); \
	    printf '%-16s %s\n' "$$name" "$${verdict:-no verdict}"; \
	    case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done < $(ECO_BENCH)/runs.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The top's flow configuration is used as it stands, with the patched copy
# of the RTL in place of the frozen files.
.PHONY: eco-synth
eco-synth: eco-src
	mkdir -p $(ECO_SYNTH_HOME)
	make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/rae_top/config.mk \
	    WORK_HOME=$(ECO_SYNTH_HOME) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) \
	    VERILOG_FILES="$(call eco_json,$(ECO_DESIGN),d["files"])" \
	    do-yosys-canonicalize do-yosys > $(ECO_SYNTH_HOME)/synth.log 2>&1

# ----------------------------------------------------------------------------
# Changed registers and their cones
# ----------------------------------------------------------------------------

.PHONY: eco-cones
eco-cones: eco-synth
	mkdir -p $(ECO_OUT)/logs
	ECO_LIB=$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib ECO_MODULES="$(ECO_MODULES)" \
	ECO_FROZEN_FILES="$(call eco_json,designs/rae_top.json,d["files"])" \
	ECO_PATCHED_FILES="$(call eco_json,$(ECO_DESIGN),d["files"])" \
	ECO_CHANGED=$(ECO_OUT)/changed.txt \
	    yosys -c eco/changed.tcl > $(ECO_OUT)/logs/changed.log 2>&1
	ECO_LEFS="$(ECO_LEFS)" ECO_NEW_NETLIST=$(ECO_SYNTH) ECO_INSTANCES="$(ECO_INSTANCES)" \
	ECO_CHANGED=$(ECO_OUT)/changed.txt ECO_CONES=$(ECO_OUT)/cones.tcl \
	    openroad -exit -no_init eco/cones.tcl > $(ECO_OUT)/logs/cones.log 2>&1

# ----------------------------------------------------------------------------
# ECO on the routed top
# ----------------------------------------------------------------------------

# The ECO database takes the place of the flow's filled database, and the
# flow's final report and GDS steps write 6_final.* from it.
.PHONY: eco
eco: eco-cones
	mkdir -p $(ECO_OUT)/reports $(ECO_FLOW_RESULTS)
	cp $(ECO_START) $(ECO_OUT)/start.odb
	ECO_START=$(ECO_OUT)/start.odb ECO_SDC=$(ECO_START_SDC) ECO_CONES=$(ECO_OUT)/cones.tcl \
	ECO_SLOW_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ECO_SRAM_LIBS) $(CORR_VIEWS)/rae_corr_slow.lib" \
	ECO_FAST_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ECO_SRAM_LIBS) $(CORR_VIEWS)/rae_corr_fast.lib" \
	ECO_OUT=$(ECO_OUT) ECO_RESULT=$(ECO_FLOW_RESULTS)/6_1_fill.odb ECO_THREADS=$(ECO_THREADS) \
	    openroad -exit -no_init -threads $(ECO_THREADS) eco/eco.tcl > $(ECO_OUT)/logs/eco.log 2>&1
	cp $(ECO_START_SDC) $(ECO_FLOW_RESULTS)/6_1_fill.sdc
	cp $(ECO_START_SDC) $(ECO_FLOW_RESULTS)/6_final.sdc
	make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/rae_top/config.mk \
	    WORK_HOME=$(ECO_FLOW_HOME) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) \
	    do-6_report do-gds > $(ECO_OUT)/logs/finish.log 2>&1

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The frozen check's list of removed cells follows the change's own report
# (scripts/eco_frozen_except.py rewrites it in signoff/rae_top_eco.toml).
.PHONY: eco-frozen-list signoff-rae_top_eco
eco-frozen-list:
	$(ECO_PYTHON) scripts/eco_frozen_except.py $(ECO_OUT)/reports/removed.txt signoff/rae_top_eco.toml

signoff-rae_top_eco: eco
	$(MAKE) eco-frozen-list
	signoff run signoff/rae_top_eco.toml
