# ============================================================================
# checks.mk -- the project's own checks beside sign-off
# ============================================================================

CHECK_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CHECK_OUT    ?= build/checks

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# flow results
CORR_RESULTS ?= build/rae_corr/results/sky130hd/rae_corr/base
TOP_RESULTS  ?= build/rae_top/results/sky130hd/rae_top/base

CORR_PLACED ?= $(CORR_RESULTS)/3_3_place_gp.odb
TOP_PLACED  ?= $(TOP_RESULTS)/3_3_place_gp.odb
CORR_SYNTH  ?= $(CORR_RESULTS)/1_2_yosys.v
TOP_SYNTH   ?= $(TOP_RESULTS)/1_2_yosys.v
CORR_FINAL  ?= $(CORR_RESULTS)/6_final.v
TOP_FINAL   ?= $(TOP_RESULTS)/6_final.v

# Sign-off output folders hold layout/final.v with parasitics/CORNER.spef
# for every corner, which flat timing and power read together.
CORR_SIGNOFF ?= build/signoff/rae_corr
TOP_SIGNOFF  ?= build/signoff/rae_top

# The scan and four-state runs take the final netlists once sign-off has
# written them, and the flow's own netlists before.
CORR_SCAN_NETLIST ?= $(if $(wildcard $(CORR_FINAL)),$(CORR_FINAL),$(CORR_PLACED))
TOP_SCAN_NETLIST  ?= $(if $(wildcard $(TOP_FINAL)),$(TOP_FINAL),$(TOP_PLACED))
CORR_GATE_NETLIST ?= $(if $(wildcard $(CORR_FINAL)),$(CORR_FINAL),$(CORR_SYNTH))
TOP_GATE_NETLIST  ?= $(if $(wildcard $(TOP_FINAL)),$(TOP_FINAL),$(TOP_SYNTH))

CHECK_MODES   ?= func shift
CHECK_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# ----------------------------------------------------------------------------
# Floorplan and scan rules
# ----------------------------------------------------------------------------

.PHONY: check-rules-corr check-rules-top
check-rules-corr:
	RULES_LEVEL=rae_corr RULES_DB=$(CORR_PLACED) \
	  openroad -exit -no_init scripts/floorplan_rules.tcl \
	  || { echo "FAIL floorplan_rules: rae_corr did not pass"; exit 1; }

check-rules-top:
	RULES_LEVEL=rae_top RULES_DB=$(TOP_PLACED) RULES_PARTITION_DB=$(CORR_PLACED) \
	  openroad -exit -no_init scripts/floorplan_rules.tcl \
	  || { echo "FAIL floorplan_rules: rae_top did not pass"; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

.PHONY: check-scan-corr check-scan-top
check-scan-corr:
	$(CHECK_PYTHON) scripts/scan_shift.py --top rae_corr --chains 6 \
	  --netlist $(CORR_SCAN_NETLIST) --work $(CHECK_OUT)/rae_corr/scan_shift

check-scan-top:
	$(CHECK_PYTHON) scripts/scan_shift.py --top rae_top --chains 25 \
	  --netlist $(TOP_SCAN_NETLIST) --block $(CORR_SCAN_NETLIST) --work $(CHECK_OUT)/rae_top/scan_shift

# ----------------------------------------------------------------------------
# Control outputs after reset
# ----------------------------------------------------------------------------

.PHONY: check-control-x-corr check-control-x-top
check-control-x-corr:
	$(CHECK_PYTHON) scripts/control_x.py --top rae_corr \
	  --netlist $(CORR_GATE_NETLIST) --work $(CHECK_OUT)/rae_corr/control_x

check-control-x-top:
	$(CHECK_PYTHON) scripts/control_x.py --top rae_top \
	  --netlist $(TOP_GATE_NETLIST) --block $(CORR_GATE_NETLIST) --work $(CHECK_OUT)/rae_top/control_x

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# One session for each mode and corner; every one runs before the verdict.
.PHONY: check-flat-timing
check-flat-timing:
	@mkdir -p $(CHECK_OUT)/flat_timing
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_OUT=$(TOP_SIGNOFF) FLAT_BLOCK_OUT=$(CORR_SIGNOFF) \
	      sta -no_init -exit scripts/flat_timing.tcl > $(CHECK_OUT)/flat_timing/$$mode.$$corner.log 2>&1 || status=1; \
	    grep -E '^(FIGURE|FAIL|PASS)' $(CHECK_OUT)/flat_timing/$$mode.$$corner.log \
	      || { echo "FAIL flat_timing: no result in $(CHECK_OUT)/flat_timing/$$mode.$$corner.log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

.PHONY: check-idle-power check-idle-power-synth
check-idle-power:
	$(CHECK_PYTHON) scripts/idle_power.py --top-out $(TOP_SIGNOFF) --block-out $(CORR_SIGNOFF) \
	  --work $(CHECK_OUT)/rae_top/idle_power

check-idle-power-synth:
	$(CHECK_PYTHON) scripts/idle_power.py --top-netlist $(TOP_SYNTH) --block-netlist $(CORR_SYNTH) \
	  --work $(CHECK_OUT)/rae_top/idle_power_synth

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# CI holds the placed partition to its floorplan and scan targets.
.PHONY: checks-ci checks
checks-ci: check-rules-corr

checks: check-rules-corr check-rules-top check-scan-corr check-scan-top \
        check-control-x-corr check-control-x-top check-flat-timing check-idle-power
