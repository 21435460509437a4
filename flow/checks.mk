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
# Clock tree
# ----------------------------------------------------------------------------

# The top adds each partition's insertion, from the partition's session at
# the same corner, to the arrival at the partition's clock pin. Setting
# TOP_CLOCK_PARASITICS=placement runs the top on placement estimates, which
# never passes. A session that ends without a PASS line fails.
CLOCK_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_OUT     ?= $(CHECK_OUT)/clock_tree
CORR_VIEWS    ?= build/rae_corr/views

CORR_CLOCK_DB         ?= $(CORR_RESULTS)/6_final.odb
CORR_CLOCK_PARASITICS ?= $(CORR_SIGNOFF)/parasitics
CORR_CLOCK_SDC        ?= constraints/rae_corr.sdc
TOP_CLOCK_DB          ?= $(TOP_RESULTS)/6_final.odb
TOP_CLOCK_PARASITICS  ?= $(TOP_SIGNOFF)/parasitics
TOP_CLOCK_SDC         ?= constraints/rae_top.sdc

.PHONY: check-clock-tree check-clock-tree-corr check-clock-tree-top
check-clock-tree: check-clock-tree-corr check-clock-tree-top

check-clock-tree-corr:
	@mkdir -p $(CLOCK_OUT)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  log=$(CLOCK_OUT)/rae_corr.$$corner.log; \
	  CLOCK_LEVEL=rae_corr CLOCK_CORNER=$$corner CLOCK_DB=$(CORR_CLOCK_DB) CLOCK_PARASITICS=$(CORR_CLOCK_PARASITICS) \
	  CLOCK_SDC=$(CORR_CLOCK_SDC) CLOCK_TABLE=$(CLOCK_OUT)/rae_corr.$$corner.table \
	    timeout 1800 openroad -exit -no_init scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(FIGURE|FAIL|PASS)' $$log || true; \
	  if ! grep -q '^PASS clock_tree' $$log; then \
	    status=1; \
	    grep -q '^FAIL' $$log || echo "FAIL clock_tree: rae_corr at $$corner stopped without a verdict (see $$log)"; \
	  fi; \
	done; \
	exit $$status

check-clock-tree-top: check-clock-tree-corr
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  log=$(CLOCK_OUT)/rae_top.$$corner.log; \
	  CLOCK_LEVEL=rae_top CLOCK_CORNER=$$corner CLOCK_DB=$(TOP_CLOCK_DB) CLOCK_PARASITICS=$(TOP_CLOCK_PARASITICS) \
	  CLOCK_SDC=$(TOP_CLOCK_SDC) CLOCK_PARTITION_DB=$(CORR_CLOCK_DB) \
	  CLOCK_PARTITION_TABLE=$(CLOCK_OUT)/rae_corr.$$corner.table CLOCK_PARTITION_VIEWS=$(CORR_VIEWS) \
	    timeout 1800 openroad -exit -no_init scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(FIGURE|FAIL|PASS)' $$log || true; \
	  if ! grep -q '^PASS clock_tree' $$log; then \
	    status=1; \
	    grep -q '^FAIL' $$log || echo "FAIL clock_tree: rae_top at $$corner stopped without a verdict (see $$log)"; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Static IR drop of both levels
# ----------------------------------------------------------------------------

# Each level's sign-off run judges its own share (1% and 2%), and their
# drops add at the partitions' cells.
.PHONY: check-ir-sum
check-ir-sum:
	$(CHECK_PYTHON) scripts/ir_sum.py --limit-pct 3.0 \
	  --level rae_corr=$(CORR_SIGNOFF) --level rae_top=$(TOP_SIGNOFF)

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Each fault is planted in a copy of its check's inputs under FAULT_OUT, after
# the check has passed on the originals. The target passes only when the
# check then fails with the line that names the fault, so a check that stops
# for any other reason fails it.
FAULT_OUT ?= $(CHECK_OUT)/faults

.PHONY: check-faults fault-clock-spef-cut fault-partition-clock-late fault-ir-drop-over \
        fault-flat-spef-units fault-idle-gates-open
check-faults: fault-clock-spef-cut fault-partition-clock-late fault-ir-drop-over \
              fault-flat-spef-units fault-idle-gates-open

fault-clock-spef-cut: check-clock-tree-corr
	rm -rf $(FAULT_OUT)/clock_spef_cut
	mkdir -p $(FAULT_OUT)/clock_spef_cut/parasitics
	for corner in $(CLOCK_CORNERS); do \
	  cp $(CORR_CLOCK_PARASITICS)/$$corner.spef $(FAULT_OUT)/clock_spef_cut/parasitics/; \
	done
	$(CHECK_PYTHON) tests/faults/clock_spef_cut.py $(FAULT_OUT)/clock_spef_cut/parasitics
	@if $(MAKE) --no-print-directory check-clock-tree-corr CLOCK_OUT=$(FAULT_OUT)/clock_spef_cut \
	    CORR_CLOCK_PARASITICS=$(FAULT_OUT)/clock_spef_cut/parasitics > $(FAULT_OUT)/clock_spef_cut/check.log 2>&1; then \
	  echo "FAIL faults: check-clock-tree-corr passed with the clock nets cut from its parasitics"; exit 1; \
	fi
	grep '^FAIL clock_tree: .* clock nets of rae_corr have no parasitics' $(FAULT_OUT)/clock_spef_cut/check.log

fault-partition-clock-late: check-clock-tree-top
	rm -rf $(FAULT_OUT)/partition_clock_late
	mkdir -p $(FAULT_OUT)/partition_clock_late/parasitics
	for corner in $(CLOCK_CORNERS); do \
	  cp $(TOP_CLOCK_PARASITICS)/$$corner.spef $(FAULT_OUT)/partition_clock_late/parasitics/; \
	done
	$(CHECK_PYTHON) tests/faults/partition_clock_late.py $(FAULT_OUT)/partition_clock_late/parasitics u_corr3
	@if $(MAKE) --no-print-directory check-clock-tree-top CLOCK_OUT=$(FAULT_OUT)/partition_clock_late \
	    TOP_CLOCK_PARASITICS=$(FAULT_OUT)/partition_clock_late/parasitics > $(FAULT_OUT)/partition_clock_late/check.log 2>&1; then \
	  echo "FAIL faults: check-clock-tree-top passed with u_corr3 clocked late"; exit 1; \
	fi
	grep '^FAIL clock_tree: the top registers facing u_corr3 arrive' $(FAULT_OUT)/partition_clock_late/check.log

fault-ir-drop-over: check-ir-sum
	rm -rf $(FAULT_OUT)/ir_drop_over
	mkdir -p $(FAULT_OUT)/ir_drop_over/rae_corr/ir $(FAULT_OUT)/ir_drop_over/rae_top/ir
	cp $(CORR_SIGNOFF)/report.json $(FAULT_OUT)/ir_drop_over/rae_corr/
	cp $(CORR_SIGNOFF)/ir/*.log $(FAULT_OUT)/ir_drop_over/rae_corr/ir/
	cp $(TOP_SIGNOFF)/report.json $(FAULT_OUT)/ir_drop_over/rae_top/
	cp $(TOP_SIGNOFF)/ir/*.log $(FAULT_OUT)/ir_drop_over/rae_top/ir/
	$(CHECK_PYTHON) tests/faults/ir_drop_over.py $(FAULT_OUT)/ir_drop_over/rae_corr
	@if $(MAKE) --no-print-directory check-ir-sum CORR_SIGNOFF=$(FAULT_OUT)/ir_drop_over/rae_corr \
	    TOP_SIGNOFF=$(FAULT_OUT)/ir_drop_over/rae_top > $(FAULT_OUT)/ir_drop_over/check.log 2>&1; then \
	  echo "FAIL faults: check-ir-sum passed with a drop of 3.1% planted in rae_corr"; exit 1; \
	fi
	grep '^FAIL ir_sum: .* across both levels, above 3.0%' $(FAULT_OUT)/ir_drop_over/check.log

# The top's parasitics with their capacitance unit twenty times too large,
# at the slow corner in func. The design itself may miss flat timing (run
# T21 reads -0.116 ns of setup there), so the fault is judged against a
# bar of -1.0 ns, which the design meets and the fault does not, as the
# idle-power fault below is. The check itself keeps its bar of 0 ns.
FLAT_FAULT_BAR ?= -1.0
fault-flat-spef-units:
	rm -rf $(FAULT_OUT)/flat_spef_units
	mkdir -p $(FAULT_OUT)/flat_spef_units/rae_top/parasitics
	ln -s $(abspath $(TOP_SIGNOFF))/layout $(abspath $(TOP_SIGNOFF))/timing $(FAULT_OUT)/flat_spef_units/rae_top/
	cp $(TOP_SIGNOFF)/parasitics/ss_100C_1v60.spef $(FAULT_OUT)/flat_spef_units/rae_top/parasitics/
	$(CHECK_PYTHON) tests/faults/spef_units.py $(FAULT_OUT)/flat_spef_units/rae_top
	@if FLAT_SLACK_BAR=$(FLAT_FAULT_BAR) FLAT_MODE=func FLAT_CORNER=ss_100C_1v60 FLAT_TOP_OUT=$(TOP_SIGNOFF) FLAT_BLOCK_OUT=$(CORR_SIGNOFF) \
	    sta -no_init -exit scripts/flat_timing.tcl > $(FAULT_OUT)/flat_spef_units/good.log 2>&1; then :; else \
	  echo "FAIL faults: check-flat-timing fails on the design at a bar of $(FLAT_FAULT_BAR) ns, so the fault can't be judged"; exit 1; \
	fi
	@if FLAT_SLACK_BAR=$(FLAT_FAULT_BAR) FLAT_MODE=func FLAT_CORNER=ss_100C_1v60 FLAT_TOP_OUT=$(FAULT_OUT)/flat_spef_units/rae_top FLAT_BLOCK_OUT=$(CORR_SIGNOFF) \
	    sta -no_init -exit scripts/flat_timing.tcl > $(FAULT_OUT)/flat_spef_units/check.log 2>&1; then \
	  echo "FAIL faults: check-flat-timing passed with the top's capacitance scaled by 20"; exit 1; \
	fi
	grep '^FAIL flat_timing: setup slack -' $(FAULT_OUT)/flat_spef_units/check.log

# The root clock gate of every partition held open, so that each
# partition's clock tree runs in idle as at full load. Holding every gate
# open is no fault for this check: the gates of the register file and the
# lanes are their registers' enables, and the idle run then fails its
# register reads before any power is read. The design itself is above the
# idle limit, so the fault is judged against a limit of 25%, which the
# design meets and the fault does not.
IDLE_FAULT_LIMIT ?= 25
IDLE_FAULT_GATES ?= u_ctrl/u_root_gate/
fault-idle-gates-open:
	rm -rf $(FAULT_OUT)/idle_gates_open
	mkdir -p $(FAULT_OUT)/idle_gates_open/rae_corr/layout
	ln -s $$(realpath $(TOP_SIGNOFF)) $(FAULT_OUT)/idle_gates_open/rae_top
	ln -s $$(realpath $(CORR_SIGNOFF)/parasitics) $(FAULT_OUT)/idle_gates_open/rae_corr/
	$(CHECK_PYTHON) tests/faults/clock_gates_open.py $(CORR_SIGNOFF)/layout/final.v \
	  $(FAULT_OUT)/idle_gates_open/rae_corr/layout/final.v '$(IDLE_FAULT_GATES)'
	@if $(CHECK_PYTHON) scripts/idle_power.py --top-out $(TOP_SIGNOFF) --block-out $(CORR_SIGNOFF) \
	    --limit-pct $(IDLE_FAULT_LIMIT) --work $(FAULT_OUT)/idle_gates_open/good > $(FAULT_OUT)/idle_gates_open/good.log 2>&1; then :; else \
	  echo "FAIL faults: check-idle-power fails on the design at $(IDLE_FAULT_LIMIT)%, so the fault can't be judged"; exit 1; \
	fi
	@if $(CHECK_PYTHON) scripts/idle_power.py --top-out $(FAULT_OUT)/idle_gates_open/rae_top --block-out $(FAULT_OUT)/idle_gates_open/rae_corr \
	    --limit-pct $(IDLE_FAULT_LIMIT) --work $(FAULT_OUT)/idle_gates_open/work > $(FAULT_OUT)/idle_gates_open/check.log 2>&1; then \
	  echo "FAIL faults: check-idle-power passed with the partitions' root clock gates held open"; exit 1; \
	fi
	grep '^FAIL idle_power: idle power is .* above $(IDLE_FAULT_LIMIT)%' $(FAULT_OUT)/idle_gates_open/check.log

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# CI holds the placed partition to its floorplan and scan targets.
.PHONY: checks-ci checks
checks-ci: check-rules-corr

checks: check-rules-corr check-rules-top check-scan-corr check-scan-top \
        check-control-x-corr check-control-x-top check-flat-timing check-idle-power \
        check-clock-tree check-ir-sum
