# Balmhorn-RAE

Balmhorn-RAE is the satellite reacquisition engine of a dead-reckoning GNSS receiver. It searches a narrow window of code and Doppler cells around the predicted position of up to 16 GPS satellites and decides each cell with a sequential probability ratio test. It is built in sky130hd at 75 MHz as four hardened correlator partitions (`rae_corr`) around a top (`rae_top`) with six SRAMs.

![Balmhorn-RAE correlator partition, routed](runs/layout.png)

The picture is the routed correlator partition of run C4 (628.32 um square, pins on the west edge), drawn by `flow/common/picture.tcl` with each lane in its own colour and the dump serializer and control in blue along the pin edge. The routed top of run T8 is in `runs/t8_top_routed.png` (the flow's own routing picture, scaled): the four partitions in the corners, the four banks in the spine and the two window maps under the partitions, with the nets between the spine's halves crossing the banks on met5.

## Status

The correlator partition is signed off: the sign-off command gave SIGNOFF PASS on it (run `rae_corr_full`, commit e915e1b), and a rebuild of the partition from the committed files gave SIGNOFF PASS again with the same figures (run C5, commit 9121438). The top and the engineering change are **not signed off**.

RTL V10 (commits 966d8f8 and 9121438) restructures the lane scheduler for 75 MHz and refers seed and result phases to a front-end sample count, which closes review finding S2. The top bench has seven runs and meets the mutant bars (27/30 and 16/20, run F5). Its new sweep run shows a reload of 80 cycles after lanes give up live blocks, above the specification's 60 (review finding V1, open).

The top floorplan was reworked over runs T3 to T7 (die 2,899.38 x 2,230.40 um, 100 um channels between the banks). Run T8 (commits 2b9f99b to 60502b5) found why the top's global route never converged: OpenROAD's global router closes the top routing layer over every macro with an obstruction on the layer below it, so met5 was shut over all four partitions and six SRAMs though none draws on it. The flow now reads routing copies of the macro views without their met4 obstruction and draws that metal as the top's own routing obstruction, and met4 and met5 keep every track. Global route overflow fell from 2,586 (T7) to 181 in 4 minutes, and the detailed route from 36,809 to 3 violations in 36 minutes (T7: 1,516, stopped). The clock ports have buffers (the clk port net had 1.9 ns of slew), and each partition and SRAM input a diode.

The routed top of run T8 went through a whole sign-off run (`signoff run signoff/rae_top.toml`, SIGNOFF FAIL before the pending list was brought up to date). LVS, the bench, coverage, mutants and hold pass on it (hold +0.001 ns); structure, crossings, antennas, setup, grid, gate-level simulation, clocks, macros, equivalence, RTL match, routing, DRC, IR, electrical and the record fail or could not run, each listed with its figure and cause in `signoff/pending` and `runs/t8_top_met5_open.rst`. Setup misses in mode `func` at the slow corner by 1.35 ns on 307 endpoints, the worst behind a 1.3 ns hold buffer; the clock trees miss the 150 ps slew limit on 577 pins and the port-register skew limit by 1.1 ns; 639 nets break the antenna rule; DRC finds 2,891 met3 minimum-area errors, because the closure hook's extraction dropped the router's patches, and 7 others. Gate-level simulation of the synthesized top fails four runs with random initial register state (review finding V2, open). Seven of the causes are fixed in commits 14af729 and 21d45e9 and the configuration (port net names, lockups and epoch-mark listing, spare supplies, the routing copies of the macro views, no extraction in the closure hook, the SRAM pin pattern), and run T9 with them was under way at this commit. Flat timing, idle power on final netlists and the engineering change on a routed top have not been run.

RTL freeze is declared at V10 (`doc/plan.rst`, section "RTL freeze"), with the outlines frozen: `rae_corr` 628.32 um square (52% starting utilization with scan cells) and `rae_top` 2,899.38 x 2,230.40 um (1.2999:1).

## Targets and results

The targets are those of the Balmhorn-RAE specification and the locked limits of each level. Figures name the run that made them (records in `runs/`, with the commit of each run in `runs/runs.rst`). Run T8 is the top built from commit 60502b5 and judged by its whole sign-off run; the partition figures are from runs C4 (commit e915e1b) and C5 (commit 9121438).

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
| Top setup, func, ss | slack >= 0 | -1.35 ns, 307 endpoints (sign-off; own run without OCV: +0.80 ns) | T8 | open |
| Top hold, all corners and modes | slack >= 0 | +0.001 ns | T8 sign-off | met |
| Top LVS | clean | clean (12 of 12) | T8 sign-off | met |
| Top port-register skew, clock slew | 0.5 ns, 150 ps | 1.60 ns at ss; 3.35 ns, 577 pins over | T8 sign-off | open |
| Top DRC | no violation | 2,891 met3 minimum area (patches dropped), 6 met1 width, 1 met5 spacing | T8 sign-off | open |
| Top IR 2% | 2% | could not run: spare gates without supplies | T8 sign-off | open |
| Top slew, capacitance | Liberty and SDC limits | 38 pins over the slew limit (worst 4.87 ns), 7 over capacitance (SRAM pin pattern corrected, `--only electrical`) | T8 sign-off | open |
| Top global route, detailed route | no overflow, no violation | 181 overflow; 3 router violations after 64 iterations; sign-off routing check 2,891 met3 minimum-area (patches dropped by extraction) | T8 | open |
| Top bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 98.7% and 97.4%, 27/30 and 16/20 | F5, `top_function2` | met |
| Top outline, channels between partitions | 1.3:1, at most 30 um | 1.2999:1, 29.92 um | T7, T8 | met |
| Top antennas | none | 639 nets (sign-off antenna check) | T8 sign-off | open |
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
