# Balmhorn-RAE

Balmhorn-RAE is the satellite reacquisition engine of a dead-reckoning GNSS receiver. It searches a narrow window of code and Doppler cells around the predicted position of up to 16 GPS satellites and decides each cell with a sequential probability ratio test. It is built in sky130hd at 75 MHz as four hardened correlator partitions (`rae_corr`) around a top (`rae_top`) with six SRAMs.

![Balmhorn-RAE correlator partition, routed](runs/layout.png)

The picture is the routed correlator partition of run C4 (628.32 um square, pins on the west edge), drawn by `flow/common/picture.tcl` with each lane in its own colour and the dump serializer and control in blue along the pin edge. The top has no routed layout yet.

## Status

The correlator partition is signed off: the sign-off command gave SIGNOFF PASS on it (run `rae_corr_full`, commit e915e1b). The top and the engineering change are **not signed off**. The top was placed and its clock tree built from RTL V8, but it missed setup at the slow corner by about 5 ns in the SPRT updaters' decision stage (run T1). RTL V9 (commit 68b6083) restructures that stage at the same latency, which takes the updater's worst path from 16.2 ns to 9.8 ns with ideal clocks; At placement, V9 cuts the updaters' failing endpoints from about 1,080 to 190 (run T2); the lane scheduler's shared load registers now lead, at -5.38 ns. The top's global route did not converge (overflow about 50,000 across the spine and in the south strips), so its routing and sign-off have not been run. The engineering change is scripted and its bench passes, but it has not been applied to a routed top. Every open item stands in `signoff/pending` with its figure and cause.

## Targets and results

The targets are those of the Balmhorn-RAE specification and the locked limits of each level. Figures name the run that made them (records in `runs/`).

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Partition setup, func and shift, ss/tt/ff, 5% OCV, extracted | slack >= 0 | +3.25 ns (ss, func) | C4, `rae_corr_full` | met |
| Partition hold, all corners and modes | slack >= 0 | +0.036 ns | C4, `rae_corr_full` | met |
| Partition clocks: port-register skew, clock slew | 0.3 ns, 150 ps | within both | C4, `rae_corr_full` | met |
| Partition slew, capacitance, fanout | Liberty and SDC limits | no violation | C4, `rae_corr_full` | met |
| Partition IR drop | 1% | 0.008% at its met4 pins | C4, `rae_corr_full` | met |
| Partition DRC, LVS, antennas | none | 0, clean, 0 | C4, `rae_corr_full` | met |
| Partition equivalence and RTL match | proved | proved; 577 of 13,387 points on random cycles | C4, `rae_corr_full` | met (note) |
| Partition outline, utilization with scan cells | square, 52% | 628.32 um, 52.55% | C4, `check-rules-corr` | met |
| Partition scan chains | at most about 1,200 flops | 6 chains, longest 739 | C4, `check-rules-corr` | met |
| Partition bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 100% lines and branches, 29/30 and 19/20 | C4, `rae_corr_full` | met |
| Top setup, func, ss | slack >= 0 | -5.39 ns after the tree (RTL V8); -5.38 ns at placement (RTL V9) | T1, T2 | open |
| Top hold | slack >= 0 | +0.047 ns at ff after the tree (placement parasitics) | T1 | open |
| Top port budgets, skew, electrical, IR 2%, DRC, LVS | specification's limits | not run: global route overflow about 50,000 | T1 | open |
| Top bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 97.9% and 96.8%, 27/30 and 16/20 | F3, `tb_top2_4` | met |
| Top outline, channels between partitions | 1.3:1, at most 30 um | 1.2992:1, 29.92 um | T1, `check-rules-top` | met |
| Top macro orientations, pin edges, scan chains | plan | MY/R0 as planned, pins on their edges, 25 chains, longest 1,099 | T1, `check-rules-top` | met |
| Decisions per epoch | at least 192 | 192 | F3, top bench workload | met |
| Reload, dump to new load | at most 60 cycles | 60 | F3, top bench workload | met, no margin |
| Idle power against full load | at most 15% | 4.94% (synthesized netlists, estimate) | P1 | open: final netlists not run |
| Flat timing across both levels, extracted | slack >= 0 | not run | none | open |
| Top own cells | 30,000 ceiling, 15,000 planned | 34,028 synthesized | T1 | open |
| Partition cells | 16,000 planned | 17,280 synthesized | C3 | estimate exceeded by 8% |
| Engineering change sign-off | SIGNOFF PASS, same limits | bench passes six runs; not applied to a routed top | ECO bench | open |

## Building

| Command | What it does |
|---|---|
| `make rae_corr`, `make rae_top` | Runs a level from RTL to GDS, stage by stage (`-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-finish`). A stage is redone when the content of its inputs changes |
| `make views` | Writes GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of each level into `build/LEVEL/views/` |
| `make eco` | Applies the engineering change in `eco/` to a copy of the RTL and to the routed top, and finishes the ECO database |
| `make checks` | Runs the project's own checks: floorplan and scan rules, scan shift through every chain, four-state run, flat timing, idle power |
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
