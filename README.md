# Balmhorn-RAE

Balmhorn-RAE is the satellite reacquisition engine of a dead-reckoning GNSS receiver. It searches a narrow window of code and Doppler cells around the predicted position of up to 16 GPS satellites and decides each cell with a sequential probability ratio test. It is built in sky130hd at 75 MHz as four hardened correlator partitions (`rae_corr`) around a top (`rae_top`) with six SRAMs.

![Balmhorn-RAE correlator partition, routed](runs/layout.png)

The picture is the routed correlator partition of run C4 (628.32 um square, pins on the west edge), drawn by `flow/common/picture.tcl` with each lane in its own colour and the dump serializer and control in blue along the pin edge. The routed top of run T26, before its closure, is in `runs/t26_top_routed.png`, and T21's finished top in `runs/t21_top_routed.png` (those of earlier runs, T18f to T8, beside them), drawn by the same script: the four partitions in the outer columns (green), the four banks in the spine (yellow), the two window maps under the lower partitions (teal), and the units' cells in their own colours (SPRT updaters orange, lane scheduler pink, builder light green, result queue brown).

## Status

The correlator partition passes its whole sign-off run on RTL V11 (SIGNOFF PASS, runs C7 to C12, recorded in `runs/signoff.csv`). Runs C10 to C12 rebuilt it with `make` on new machines, from an empty build folder, with every recorded figure equal to C9's.

The top's RTL is V15. V13 loads a lane that the sweep gives its own block again, where V12 kept the lane without a load and lost the code Doppler term of its later dwells (review finding V3, top bench run `drift`), and it writes each partition's load lane register from the load decision alone. V14 and V15 make the prefetch's carrier-word sum and its two partial products prefix adders, where plus signs had become ripple chains of `maj3` cells (T21's setup miss, and T25's after global route). The last finished top on RTL V13 is run T21: `make rae_top` at commit 44ca96c on partition C11's views, to its routed and filled database, then the three closure rounds of the Makefile, run outside `make` on that database, the first with the closure scripts of commit 54f6795 and the others with those of commit e0eab0f, and the flow's finish (`runs/t20_v13_own_loads.rst`, sections 7 and 8, and `runs/t21_closure_signoff.rst`; picture `runs/t21_top_routed.png`). Its whole sign-off run is SIGNOFF FAIL: setup -0.116 ns at ss on 12 endpoints, hold -0.098 ns at tt on 35 scan paths, the port-register skew of `clk` (1.294 ns at ss against 0.5 ns), the clock-pin slew at tt (168 pins, up to 423.6 ps against 150 ps) and the slew and load of one register output at ss; DRC, LVS, antennas, IR, equivalence, RTL match, crossings, the bench, coverage, mutants and gate-level simulation pass. Each miss stands in `signoff/pending`. Nothing on RTL V13 to V15 is signed off or handed off. The last signed-off top, run T18g, is on RTL V12, which has fault V3, and its build folder no longer exists. T21's build folder was lost with its machine.

`make rae_top` builds the top from synthesis. Its closure (commit e4662e5 and later) times ss, tt and ff, holds the nets of dont_touch cells through its repair_design on extracted parasitics, ends each early-pin clock chain in a clkbuf_8, and moves a clock gate's input earlier where the gate's port registers are late as a group, which T21's result-queue registers were; that last step ran once on placement estimates (`runs/t23_v14_rebuild.rst`, section 4) and once in T26's first closure round, on the builder's word gate and its 64 port registers. Trial rounds on a copy of T21 (`runs/t21_closure_signoff.rst`, sections 5, 6 and 11) had passed hold, electrical and the clock-pin slew and left setup and that skew. On this machine (`runs/t23_v14_rebuild.rst`): run T23, `make rae_top` at commit e4662e5 on RTL V14, overflowed its global route (900 by the flow's count, against T21's 9; the same stages on RTL V13 here gave 9 again), at the west mouth of the channel between banks 1 and 2, where the placement hook had clamped 319 of the third SPRT updater's registers onto its strip's edge; its detailed route stood at 926 violations after 16 iterations and was stopped. Since commit abe4cea the hook mirrors such registers into the strip: run T25 routed globally with no overflow on 6.46 m of wire, and the flow's repairs left setup at -1.69 ns on the prefetch's partial products, which V15 mends. Run T26 is `make rae_top` at commit 347c4e1 on V15, with partition C12's views, to its finished top (2 h 53 min, picture of its routed top before closure `runs/t26_top_routed.png`): no global-route overflow, a detailed route with no violation, and the Makefile's three closure rounds, which moved the builder's word gate and the result queue's control gate for their late port registers. Its whole sign-off run is SIGNOFF FAIL, 28 checks passed: setup -0.350 ns at ss on 57 of 18,558 endpoints on the load-record bus into the partitions, the clock-pin slew of one register at tt (169.11 ps against 150 ps) and the slew of one pin at ss (1.642 ns against 1.5 ns); hold (+0.052 ns), the port-register skew (0.350 ns at ss against 0.5 ns), capacitance, DRC, LVS, antennas, IR, equivalence, the bench, coverage, mutants and gate-level simulation pass (`runs/t23_v14_rebuild.rst`, section 12). Each miss stands in `signoff/pending`. Run T27, `make rae_top` at commit aa9f272 on a new machine, repeats T26's closure and sign-off figures to their recorded digits; it is the top that the engineering change runs on (runs E11 and E12), and the project's own checks were not run on it.

The engineering change on the RTL V15 top that `make` builds is run E12 (`make eco` at commit e3b3ded on top T27), whose log gives every figure of run E11 (`make -o eco-cones eco` at commit aa9f272 on the same top): 37 registers changed and 10 added, 412 cells of the changed cones, 145 dead gates removed, which the frozen check's list in `signoff/rae_top_eco.toml` names (written by `make eco-frozen-list` from the change's report), 52 antenna diodes, no frozen cell moved or resized. Its whole sign-off run with `--record` wrote its figures to `runs/signoff.csv`; the whole sign-off run after it is SIGNOFF OPEN, with 28 checks passed, among them the record, the frozen check, DRC, LVS, equivalence, hold (+0.047 ns), the patched bench, gate-level simulation, mutants and power; it misses setup by 0.517 ns at ss on 86 of 18,569 endpoints (worst the change's dwell-limit compare into `u_sprt0.lane_live_acc[5]`), leaves 1 antenna net, 2 pins over the slew limit at ss and T27's one clock pin over it at tt, each a row `rae_top_eco` of `signoff/pending`.

The hand-off views (`make views`) are written from the constraints of the mode that was signed off, `func` with `scan_en` and `scan_mode` held by case analysis, with a `shift` SDC beside it, each Liberty view in a session of its own corner, and the top's Liberty times the SRAMs and partitions. The partition's views are from C12, equal to C11's. The top's views that the project describes were built from T21's finished top (run V2); `make rae_top-views` has since written them again from T27's in the build folder, and no view of the top is signed off.

RTL V10 was frozen after the first full pass (`doc/plan.rst`, section "RTL freeze"). Five changes followed, each for a failing check:

- V11 holds every clock gate that clocks reset registers open while its reset is asserted (review finding V2), and copies `LLR_OFFSET` into each SPRT updater beside its adders.
- V12 makes the updaters' Kogge-Stone adder a module whose tree levels are kept through synthesis.
- V13 loads a lane given its own block again with that block's record for the coming dwell (finding V3). The prefetch composes these records while it serves the partition, and one record bus joins them to the prefetched ones on its way to the partitions. Each partition's load lane register takes the load decision without a hold.
- V14 makes the prefetch's 42-bit carrier-word sum a prefix adder with kept levels (the updaters' module, given a width), where a plus had become a ripple chain of 10.7 ns at ss that missed setup in T21's sign-off. `scripts/rtl_equiv.sh` proves the prefetch and the updaters of V13 and V14 equal.
- V15 makes the prefetch's two partial products prefix adders as well, the three-term one after a level of full adders; they had 0.34 and 1.10 ns to spare at ss before any wire and missed by up to 1.36 ns after T25's global route. The prefetch of V13 and V15 is proved equal.

The history of the runs, with the cause and fix of each miss, is in `runs/runs.rst` and the records it names.

## Targets and results

The targets are those of the Balmhorn-RAE specification and the locked limits of each level. Figures name the run that made them (records in `runs/`, with the commit of each run in `runs/runs.rst`). The partition figures are from run C7 (commit f3c3ef0, RTL V11) and its recorded whole sign-off run, which runs C8 to C12 repeated figure for figure. The rows headed "Top on RTL V15" are from run T26 (commit 347c4e1, partition C12) and its whole sign-off run, whose figures replace T21's in `runs/signoff.csv`. The other top rows are from run T21 (RTL V13, partition C11) and its whole sign-off run, recorded in `runs/signoff.csv`, and from the project's own checks on that run's output (`make checks`), unless a row names another run.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Partition setup, func and shift, ss/tt/ff, 5% OCV, extracted | slack >= 0 | +1.61 ns (ss, func) | C7 sign-off | met |
| Partition hold, all corners and modes | slack >= 0 | +0.035 ns | C7 sign-off | met |
| Partition clocks: port-register skew, clock slew | 0.3 ns, 150 ps | 0.209 ns at ss, 116 ps | C7 sign-off | met |
| Partition slew, capacitance, fanout, IR, DRC, LVS, antennas | as locked | all pass | C7 sign-off | met |
| Partition equivalence and RTL match | proved | proved | C7 sign-off | met |
| Partition outline, utilization with scan cells | square, 52% | 628.32 um, 52.55% | C4, `check-rules-corr` | met |
| Partition scan chains, shift | at most about 1,200 flops | 6 chains, longest 739, shift intact | C8, C9, `check-scan-corr` | met |
| Partition control outputs after reset | no unknown | none in 3,012 cycles | C8, C9, `check-control-x-corr` | met |
| Partition bench, coverage, mutants, gate-level simulation | pass, 90%, 26/30 and 14/20, pass | pass, 100% lines and branches, 29/30 and 19/20, pass | C7 sign-off | met |
| Top on RTL V15, all sign-off items | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass; setup, one clock-pin slew and one pin slew fail (next rows) | T26 sign-off | open |
| Top on RTL V15: setup, hold, port-register skew | slack >= 0, 0.5 ns | setup -0.350 ns at ss on 57 of 18,558 endpoints (TNS -7.395 ns), worst `u_sched.part_gen[3]` into `u_sched.ld_data[183]`; hold +0.052 ns (ff); port-register skew 0.350 ns at ss, 0 of 335 over | T26 sign-off | setup open, hold and skew met |
| Top on RTL V15: clock-pin slew, slew, capacitance | 150 ps, Liberty and SDC limits | 169.11 ps at tt on `u_sprt1.word[31]/CLK`, 1 of 8,972 pins; slew 1.642 ns against 1.5 ns on `_52246_/C`; capacitance passes | T26 sign-off | open |
| Top on RTL V15: DRC, LVS, antennas, IR, equivalence, bench, coverage, mutants, gate-level simulation | as locked | all pass; IR 0.296%; cell area 656,933 um2 | T26 sign-off | met |
| Top on RTL V13 (T21), all sign-off items | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass; slack, clocks and electrical fail (rows below) | T21 sign-off | open |
| Top setup, func, ss | slack >= 0 | -0.116 ns on 12 of 18,569 endpoints (TNS -0.665 ns), captures in the lane scheduler clocked 1.1 ns before their launches | T21 sign-off | open |
| Top hold, all corners and modes | slack >= 0 | -0.098 ns at tt in func and shift on 35 scan paths between builder entries (TNS -1.54 ns); met at ss and ff | T21 sign-off | open |
| Top port-register skew | 0.5 ns | 1.294 ns at ss and 0.731 ns at tt on 11 of 336 port registers of `clk`, in the result queue; 0.472 ns at ff | T21 sign-off | open |
| Top clock-pin slew | 150 ps | 423.6 ps at tt, 168 of 8,972 clock pins over, in the result unit | T21 sign-off | open |
| Top routing, LVS | no violation | no short or open, LVS passes | T21 sign-off | met |
| Top DRC, IR | no violation, 2% | DRC passes; IR drop 0.309% (VSS) | T21 sign-off | met |
| Top slew, capacitance | Liberty and SDC limits | 8 pins over the slew limit at ss, worst `u_sched.lane_gen[8]` at 1.89 ns against 1.498 ns, which also drives 146.7 fF against 115.4 fF | T21 sign-off | open |
| Top antennas | none | none | T21 sign-off | met |
| Top equivalence, RTL match, structure, crossings | proved, clean | pass | T21 sign-off | met |
| Top bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | eight runs pass, the `drift` run among them; 98.7% lines and 97.5% branches; 26/30 and 18/20 | T21 sign-off | met |
| Top gate-level simulation, random starts | pass | synthesized and final netlists, all runs pass | T21 sign-off | met |
| Top outline, channels between partitions | 1.3:1, at most 30 um | 1.2999:1, 29.92 um | T7, T8 | met |
| Top scan chains, shift | at most about 1,200 flops | 25 chains, longest 1,111, shift intact on the final netlist | T21, `check-scan-top` | met |
| Top control outputs after reset | no unknown | none in 3,012 cycles on the final netlist | T21, `check-control-x-top` | met |
| Partition clock pins against the top registers facing them | within 0.8 ns | within 0.8 ns at ss, tt and ff | T21, `check-clock-tree-top` | met |
| Decisions per epoch | at least 192 | 192 (RTL V13) | F27 at bd2d5cf | met |
| Reload, dump to new load | at most 60 cycles | 60 in the workload and in the `drift` run (every lane given its own block again), 80 in the sweep run (RTL V13) | F27 at bd2d5cf | open (V1) |
| Idle power against full load | at most 15% | 22.38% on T21 (idle 10.54 mW against 47.10 mW at full load, 9.88 mW of the idle figure the clock network, which runs in idle from the root to every gate; on T18g 21.99%); the synthesized estimate without a tree was 4.94% (P1) | T21, `check-idle-power` | open |
| Flat timing across both levels, extracted | slack >= 0 | setup -0.116 ns at ss in func, hold -0.098 ns at tt in func and shift, the top's own misses; met at ff and in shift at ss | T21, `check-flat-timing` | open |
| Static IR drop of both levels added | 3% | 0.316% (VSS), both levels added at the partitions' cells | T21, `check-ir-sum` | met |
| Top own cells | 30,000 ceiling, 15,000 planned | 49,342 cells in the top flow's synthesis of RTL V15, the four partitions and six SRAMs among them, 42,591 of them logic cells by the sign-off command's count, which allows 45,000 (47,918 on RTL V13, T21; specification, section "Top logic size") | T26 at 347c4e1, size check | open against the specification |
| Partition cells | 16,000 planned | 17,323 synthesized | C7 | estimate exceeded by 8% |
| Top bench run time | all runs of one bench under 40 s | 47 s for the eight runs in the sign-off run of T21 (RTL V13); 73 s in F27 beside a layout run; the RTL's gated clocks and the sign-off command's SRAM models took 95% of the time in F15 (`runs/f15_top_bench_profile.rst`) | T21 sign-off, F27, F15 | open |
| Engineering change sign-off | SIGNOFF PASS, same limits | SIGNOFF OPEN on T27 (run E12, whose change log equals E11's): frozen, DRC, LVS, equivalence, hold (+0.047 ns), bench, gate-level simulation and record pass; setup -0.517 ns at ss on 86 endpoints, worst the change's dwell-limit compare into `u_sprt0.lane_live_acc[5]`; 1 antenna net; slew on 2 pins at ss; 1 clock pin at tt | E12 sign-off at e3b3ded | open |

## Building

| Command | What it does |
|---|---|
| `make rae_corr`, `make rae_top` | Runs a level from RTL to GDS, stage by stage (`-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-finish`; the top adds `-closure`, `-closure2` and `-closure3` after `-route`, three rounds of repair on the saved routed database, timed at ss, tt and ff on their own extraction: antenna diodes and buffers, buffers on long nets over the slew limit, new guides for nets whose global route crossed a partition, port-register clocks, clock nets over the sink slew limit and useful skew on failing launches in the first two, a repeater branch of its own for each partition input that misses setup, slew and capacitance, setup below a 0.05 ns margin and hold in all three, and antenna diodes after each round's own route). A stage is redone when the content of its inputs changes |
| `make views` | Writes GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of each level into `build/LEVEL/views/` |
| `make eco` | Applies the engineering change in `eco/` to a copy of the RTL and to the routed top, and finishes the ECO database; `make eco-frozen-list` then writes the ECO sign-off's list of removed frozen cells from the change's report (`scripts/eco_frozen_except.py`) |
| `make checks` | Runs the project's own checks: floorplan and scan rules, scan shift through every chain, four-state run, flat timing, idle power, clock insertion and skew, IR drop of both levels added; `make check-faults` plants a fault for each of the flat-timing, idle-power, clock-tree and IR-sum checks and expects the check to fail on it; since the top misses the flat-timing and idle-power checks' own bars, those two faults are judged against bars of -1.0 ns and 25%, which the design meets (all four caught on T21's sign-off output, run F32) |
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
