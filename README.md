# Balmhorn-RAE

Balmhorn-RAE is the satellite reacquisition engine of a dead-reckoning GNSS receiver. It searches a narrow window of code and Doppler cells around the predicted position of up to 16 GPS satellites and decides each cell with a sequential probability ratio test. It is built in sky130hd at 75 MHz as four hardened correlator partitions (`rae_corr`) around a top (`rae_top`) with six SRAMs.

![Balmhorn-RAE correlator partition, routed](runs/layout.png)

The picture is the routed correlator partition of run C4 (628.32 um square, pins on the west edge), drawn by `flow/common/picture.tcl` with each lane in its own colour and the dump serializer and control in blue along the pin edge. The top's placement of run T7 is in `runs/t7_top_placement.png`, with the registers of the four SPRT updaters, the scheduler (orange), the window builder, the result path and the register file highlighted; the top has no routed layout yet.

## Status

The correlator partition is signed off: the sign-off command gave SIGNOFF PASS on it (run `rae_corr_full`, commit e915e1b), and a rebuild of the partition from the committed files gave SIGNOFF PASS again with the same figures (run C5, commit 9121438). The top and the engineering change are **not signed off**.

RTL V10 (commits 966d8f8 and 9121438) restructures the lane scheduler for 75 MHz and refers seed and result phases to a front-end sample count, which closes review finding S2. The top bench has seven runs and meets the mutant bars (27/30 and 16/20, run F5). Its new sweep run shows a reload of 80 cycles after lanes give up live blocks, above the specification's 60 (review finding V1, open).

The top floorplan was reworked over runs T3 to T7. The die is now 2,899.38 x 2,230.40 um with 100 um channels between the banks, each SPRT updater is held to its partition's side, and the clock tree is built on default wires. After its clock tree the top misses setup in mode `func` on 12 endpoints, by 1.04 ns at worst, from the register file's thresholds into the updaters (run T7, placement parasitics). Global route still ends with 2,586 overflow (run T7). Detailed routing from it fell from 41,032 to 1,516 violations in 19 iterations and was stopped unfinished, so there is no routed top, and the top's sign-off run, flat timing, idle power on final netlists and the engineering change on a routed top have not been run. The engineering change's patches apply to RTL V10 and its bench passes eight runs, but it has not been applied to a routed top. Every open item stands in `signoff/pending` with its figure and cause.

## Targets and results

The targets are those of the Balmhorn-RAE specification and the locked limits of each level. Figures name the run that made them (records in `runs/`).

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Partition setup, func and shift, ss/tt/ff, 5% OCV, extracted | slack >= 0 | +3.25 ns (ss, func) | C4, C5 | met |
| Partition hold, all corners and modes | slack >= 0 | +0.036 ns | C4, C5 | met |
| Partition clocks: port-register skew, clock slew | 0.3 ns, 150 ps | 0.254 ns at ss (own script), within the slew limit | C5, `check-clock-tree-corr` | met |
| Partition slew, capacitance, fanout | Liberty and SDC limits | no violation | C4, C5 | met |
| Partition IR drop | 1% | 0.008% at its met4 pins | C4, C5 | met |
| Partition DRC, LVS, antennas | none | 0, clean, 0 | C4, C5 | met |
| Partition equivalence and RTL match | proved | proved; 577 of 13,387 points on random cycles | C4, C5 | met (note) |
| Partition outline, utilization with scan cells | square, 52% | 628.32 um, 52.55% | C4, `check-rules-corr` | met |
| Partition scan chains, shift | at most about 1,200 flops | 6 chains, longest 739, shift intact | C5, `check-scan-corr` | met |
| Partition control outputs after reset | no unknown | none in 3,012 cycles | C5, `check-control-x-corr` | met |
| Partition bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 100% lines and branches, 29/30 and 19/20 | C4, C5 | met |
| Top setup, func, ss | slack >= 0 | -1.04 ns after the tree, 12 endpoints (placement parasitics) | T7 | open |
| Top hold | slack >= 0 | not measured on a routed top | none | open |
| Top port budgets, skew, electrical, IR 2%, DRC, LVS | specification's limits | not run: the top is not routed | T7 | open |
| Top global route, detailed route | no overflow, no violation | 2,586 overflow; 1,516 router violations after 19 iterations, stopped | T7 | open |
| Top bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 98.7% and 97.4%, 27/30 and 16/20 | F5, `top_function2` | met |
| Top outline, channels between partitions | 1.3:1, at most 30 um | 1.2999:1, 29.92 um | T7 | met |
| Top scan chains, shift | at most about 1,200 flops | 25 chains, longest 1,095, shift intact on the placed top | T7, `check-scan-top` | met on the placed top |
| Top control outputs after reset | no unknown | none in 3,012 cycles on the synthesized netlist | T7, `check-control-x-top` | open: final netlist not run |
| Decisions per epoch | at least 192 | 192 | F5, top bench workload | met |
| Reload, dump to new load | at most 60 cycles | 60 in the workload, 80 in the sweep run | F5 | open (V1) |
| Idle power against full load | at most 15% | 4.94% (synthesized netlists, estimate) | P1 | open: final netlists not run |
| Flat timing across both levels, extracted | slack >= 0 | not run | none | open |
| Static IR drop of both levels added | 3% | partition 0.008%; top not run | C5 | open |
| Top own cells | 30,000 ceiling, 15,000 planned | 35,450 synthesized (RTL V10) | T7 | open |
| Partition cells | 16,000 planned | 17,280 synthesized | C3 | estimate exceeded by 8% |
| Engineering change sign-off | SIGNOFF PASS, same limits | bench passes eight runs; not applied to a routed top | ECO bench | open |

## Building

| Command | What it does |
|---|---|
| `make rae_corr`, `make rae_top` | Runs a level from RTL to GDS, stage by stage (`-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-finish`). A stage is redone when the content of its inputs changes |
| `make views` | Writes GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of each level into `build/LEVEL/views/` |
| `make eco` | Applies the engineering change in `eco/` to a copy of the RTL and to the routed top, and finishes the ECO database |
| `make checks` | Runs the project's own checks: floorplan and scan rules, scan shift through every chain, four-state run, flat timing, idle power, clock insertion and skew, IR drop of both levels added; `make check-faults` shows each of the last two failing on its bad input |
| `make signoff` | Rebuilds every level from a clean checkout to GDS, the engineering change included, runs the sign-off command on each level and then the project's own checks. It takes hours |
| `make ci` | The test command, which `.ci/run` calls. It runs the model's self-test, the design, bench, coverage and mutant checks, the partition through global placement with its constraint checks, the early sign-off of both levels, and the floorplan rules, in about 20 minutes |

## Tools

- The installed `signoff` command is the project's sign-off, and only SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout, as installed.
- Python 3 with NumPy.
- The sky130 PDK (sky130_fd_sc_hd and sky130_sram_macros), found through `PDK_ROOT`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbenches of both levels |
| `model/` | Python reference models and the generators of the bench data |
| `designs/` | Design description of each level for the sign-off command |
| `constraints/` | Timing constraints of each level, for modes `func` and `shift` |
| `flow/` | Flow settings and Tcl scripts of each level, by stage, and the make fragments |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | The project's own checks |
| `eco/` | The engineering change, as patches and a script |
| `doc/` | Specification, interface specification, integration notes, design review, engineering change |
| `runs/` | Table of runs, a record of each run that decided something, and the recorded sign-off figures |
| `tests/` | Inputs written for the project (`cases/`) and deliberately faulty inputs for the own checks (`faults/`) |
| `.ci/` | CI entry point, which runs `make ci` |
