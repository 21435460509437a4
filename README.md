# Balmhorn-RAE

Balmhorn-RAE is the satellite reacquisition engine of a dead-reckoning GNSS receiver. It searches a narrow window of code and Doppler cells around the predicted position of up to 16 GPS satellites and decides each cell with a sequential probability ratio test. It is built in sky130hd at 75 MHz as four hardened correlator partitions (`rae_corr`) around a top (`rae_top`) with six SRAMs.

![Balmhorn-RAE correlator partition, routed](runs/layout.png)

The picture is the routed correlator partition of run C4 (628.32 um square, pins on the west edge), drawn by `flow/common/picture.tcl` with each lane in its own colour and the dump serializer and control in blue along the pin edge. The routed top of run T18f is in `runs/t18f_top_routed.png` (T18g differs from it by 13 cells of two closure rounds; those of runs T18e, T18c, T18b, T18, T17c and T15a in `runs/t18e_top_routed.png`, `runs/t18c_top_routed.png`, `runs/t18b_top_routed.png`, `runs/t18_top_routed.png`, `runs/t17c_top_routed.png` and `runs/t15_top_routed.png`), drawn by the same script: the four partitions in the outer columns (green), the four banks in the spine (yellow), the two window maps under the lower partitions (teal), and the units' cells in their own colours (SPRT updaters orange, lane scheduler pink, builder light green, result queue brown).

## Status

The correlator partition passes its whole sign-off run on RTL V11 (SIGNOFF PASS, runs C7 to C11, recorded in `runs/signoff.csv`). Runs C10 and C11 rebuilt it with `make` on new machines, from an empty build folder, with every recorded figure equal to C9's.

The top's RTL is V13. V13 loads a lane that the sweep gives its own block again, where V12 kept the lane without a load and lost the code Doppler term of its later dwells (review finding V3, top bench run `drift`), and it writes each partition's load lane register from the load decision alone. The top on V13 is run T21, built by `make rae_top` at commit 44ca96c on partition C11's views (`runs/t20_v13_own_loads.rst`): global route with an overflow of 9, detailed route to no violation, then the closure rounds. The first closure round's route has not yet converged: its met5 over bank `u_bank2`, where met5 is the only routing layer, has six tracks between two straps where the incremental global route counts seven, and nets that the round routes again were given tracks that unchanged nets held (133 violations with the 5 um neighbour rule at 44ca96c, 34 without it at 53c6234). Since commit ba1e4c7 such nets keep the guides of the input's route, and the round, run again outside `make`, routed to no violation (picture `runs/t21_top_routed.png`), and so did the second round, at setup -0.303 ns and hold +0.010 ns extracted; the third round stopped in its setup repair (GRT-0703), so T21 has no finished top; its state is given in the table below. T21 is not signed off, and the hand-off top is therefore still T18g, on RTL V12, whose build folder no longer exists. The layouts before it, up to T18g, are on RTL V12. T18g passed its whole sign-off run (SIGNOFF PASS) and flat timing; it was made by hand, one closure round at a time, from run T18's routed database with the closure scripts of commits d05756d to 486f087; `make` now runs the closure of commit 8873abf, which keeps the guides of unchanged nets, writes one-cell guides for their new diodes (not yet run), and no longer routes the nets of a change's neighbours again.

The engineering change has not yet been applied to T21. Its latest run is E9 on T18g (commit 649f840), whose sign-off run of the open groups is OPEN on setup, antennas and one frozen net's slew and capacitance (`signoff/pending`).

The hand-off views (`make views`) are written from the constraints of the mode that was signed off, `func` with `scan_en` and `scan_mode` held by case analysis, with a `shift` SDC beside it, and the top's Liberty times the SRAMs and partitions. The partition's views were written for T21 from C11. A trial (run V1) wrote every view of the top from T21's routed database before its closure, and found the clock ports' driving cell of the top's constraints in each Liberty arc (up to 96 ps at ss); the constraints now leave it out of the views, as the partition's do. The hand-off views of a signed-off top on RTL V13 have not been built. Since the top's constraints are an input of its synthesis stage, `make rae_top` builds the top again from synthesis after this change.

RTL V10 was frozen after the first full pass (`doc/plan.rst`, section "RTL freeze"). Three changes followed, each for a failing check:

- V11 holds every clock gate that clocks reset registers open while its reset is asserted (review finding V2), and copies `LLR_OFFSET` into each SPRT updater beside its adders.
- V12 makes the updaters' Kogge-Stone adder a module whose tree levels are kept through synthesis.
- V13 loads a lane given its own block again with that block's record for the coming dwell (finding V3). The prefetch composes these records while it serves the partition, and one record bus joins them to the prefetched ones on its way to the partitions. Each partition's load lane register takes the load decision without a hold.

The history of the runs, with the cause and fix of each miss, is in `runs/runs.rst` and the records it names.

## Targets and results

The targets are those of the Balmhorn-RAE specification and the locked limits of each level. Figures name the run that made them (records in `runs/`, with the commit of each run in `runs/runs.rst`). The partition figures are from run C7 (commit f3c3ef0, RTL V11) and its recorded whole sign-off run, which runs C8 and C9 (commit 27c33ac) repeated figure for figure. The top's layout figures are from run T18g (run T18e's database with four more closure rounds of commits d05756d to 486f087, RTL V12, partition C9), whose whole sign-off run (SIGNOFF PASS) is recorded in `runs/signoff.csv`, and where a row says so from other runs (run T18f is T18g without its last two rounds); the row for run T21 gives the state of the top on RTL V13, which has no sign-off run yet.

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
| Top on RTL V13 (run T21), all sign-off items | SIGNOFF PASS | global route overflow 9, setup -0.27 ns after the flow's repairs on the global routes; detailed route to no violation in 40 iterations, setup -0.537 ns and hold +0.045 ns on the routed estimate. The first closure round read setup -1.698 ns (TNS -143.12 ns, the partitions' reset inputs) and hold -0.524 ns on the extracted routed top, and gives each partition's reset a repeater branch of its own and 724 antenna nets 2,487 diodes. Its route held at 133 violations on met5 over bank `u_bank2` at 44ca96c and ended at 34 there at 53c6234; at ba1e4c7, with unchanged nets on their own guides, it came to no violation in its 9th iteration, and its two antenna passes (87 and 18 nets, 393 and 446 diodes) to none as well; the round's routed top read setup -0.472 ns (TNS -6.13 ns) and hold -0.206 ns (TNS -6.35 ns) extracted, with 5 nets over the antenna rule. The second round routed to no violation, left no net over the antenna rule, and read setup -0.303 ns (TNS -3.90 ns) and hold +0.010 ns extracted. The third round's setup repair stopped with GRT-0703 on guides that the first two rounds had written for new diodes; the closure now writes them as the global router does, which has not yet been run (run outside `make`, since the constraints' change for the views makes `make rae_top` start again from synthesis). T21 has no finished top and no sign-off run | T21 at 44ca96c, closure at ba1e4c7 | open |
| Top setup, func, ss | slack >= 0 | +0.005 ns (T18e: +0.017 ns; T18f11: -0.015 ns on 4 endpoints) | T18g sign-off | met |
| Top hold, all corners and modes | slack >= 0 | +0.046 ns (T18e: +0.046 ns) | T18g sign-off | met |
| Top port-register skew | 0.5 ns | 0.430 ns, met at ss, tt and ff | T18g sign-off | met |
| Top clock-pin slew | 150 ps | 142 ps at tt (T18e: 139 ps; T18b: 203 ps on 24 pins, below branch buffers 460 to 640 um from their registers, since relayed) | T18g sign-off | met |
| Top routing, LVS | no violation | no short, LVS passes | T18g sign-off | met |
| Top DRC, IR | no violation, 2% | DRC passes; supply and IR checks pass | T18g sign-off | met |
| Top slew, capacitance | Liberty and SDC limits | all pins within the limits (T18f11: 6 pins at 2.4 ns of slew behind one undersized split buffer; T18d likewise) | T18g sign-off | met |
| Top antennas | none | none (T18f: 1 net on met5) | T18g sign-off | met |
| Top equivalence, RTL match, structure, crossings | proved, clean | pass | T18g sign-off | met |
| Top bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | eight runs pass, the `drift` run among them; 98.7% lines and 97.5% branches; 26/30 and 18/20 (RTL V13) | F27 at bd2d5cf | met |
| Top gate-level simulation, random starts | pass | synthesized and final netlists, all runs pass | T18g sign-off | met |
| Top outline, channels between partitions | 1.3:1, at most 30 um | 1.2999:1, 29.92 um | T7, T8 | met |
| Top scan chains, shift | at most about 1,200 flops | 25 chains, longest 1,098, shift intact on the final netlist | T18g and T18f, `check-scan-top` | met |
| Top control outputs after reset | no unknown | none in 3,012 cycles on the final netlist | T18g and T18f, `check-control-x-top` | met |
| Partition clock pins against the top registers facing them | within 0.8 ns | within 0.8 ns at ss, tt and ff | T18g and T18f, `check-clock-tree-top` | met |
| Decisions per epoch | at least 192 | 192 (RTL V13) | F27 at bd2d5cf | met |
| Reload, dump to new load | at most 60 cycles | 60 in the workload and in the `drift` run (every lane given its own block again), 80 in the sweep run (RTL V13) | F27 at bd2d5cf | open (V1) |
| Idle power against full load | at most 15% | 21.99% on T18g and T18f (idle 9.79 mW against 44.53 mW; T18e 21.99%, T18c 21.98%; on T18b 22.06%, 9.13 mW of it the clock network, which runs in idle from the root to every gate; on T15a only an RTL gate on the top's register tree in idle would stop it); the synthesized estimate without a tree was 4.94% (P1) | T18g and T18f, `check-idle-power` | open |
| Flat timing across both levels, extracted | slack >= 0 | setup +0.005 ns at ss, hold +0.015 ns at ff, met at ss, tt and ff in func and shift (T18e: setup -0.215 ns on the core reset's path into the lane clock gates of u_corr1 and u_corr3, which the partition's Liberty view passed; now on its own repeater branch) | T18g and T18f, `check-flat-timing` | met |
| Static IR drop of both levels added | 3% | 0.309% (VSS), both levels added at the partitions' cells | T18g and T18f, `check-ir-sum` | met |
| Top own cells | 30,000 ceiling, 15,000 planned | 47,918 cells in the top flow's synthesis of RTL V13, the four partitions and six SRAMs among them (specification, section "Top logic size") | T21 at 44ca96c | open against the specification |
| Partition cells | 16,000 planned | 17,323 synthesized | C7 | estimate exceeded by 8% |
| Top bench run time | all runs of one bench under 40 s | 73 s for the eight runs in F27 and 68 to 69 s in F24 and F25 (RTL V13, the `drift` run 20 s of it); 76 to 83 s for seven runs alone under load in F15, where the RTL's gated clocks and the sign-off command's SRAM models took 95% of the time and the bench 5% (`runs/f15_top_bench_profile.rst`) | F27, F24, F25, F15 | open |
| Engineering change sign-off | SIGNOFF PASS, same limits | not applied to T21. On T18g (run E9, sign-off run of the slack, antenna, electrical, frozen and clocks groups): frozen check passes; setup -0.039 ns on 5 endpoints of the change's own path from `u_regs.dwell_limit[1]` into `u_sprt3.lane_live_acc[3]`; 6 antenna nets, among them `reject[0]` and the frozen register clock net `clknet_0_clk_regs`; slew on `u_sprt3.buffer_count[1]/D` and capacitance on the frozen net of `_30051_` (139.3 fF against 138.3 fF); no whole sign-off run | E9 | open |

## Building

| Command | What it does |
|---|---|
| `make rae_corr`, `make rae_top` | Runs a level from RTL to GDS, stage by stage (`-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-finish`; the top adds `-closure`, `-closure2` and `-closure3` after `-route`, three rounds of repair on the saved routed database: antenna diodes and buffers, buffers on long nets over the slew limit, new guides for nets whose global route crossed a partition, port-register clocks, clock nets over the sink slew limit and useful skew on failing launches in the first two, a repeater branch of its own for each partition input that misses setup, setup below a 0.05 ns margin and hold in all three, and antenna diodes after each round's own route). A stage is redone when the content of its inputs changes |
| `make views` | Writes GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of each level into `build/LEVEL/views/` |
| `make eco` | Applies the engineering change in `eco/` to a copy of the RTL and to the routed top, and finishes the ECO database; `make eco-frozen-list` then writes the ECO sign-off's list of removed frozen cells from the change's report (`scripts/eco_frozen_except.py`) |
| `make checks` | Runs the project's own checks: floorplan and scan rules, scan shift through every chain, four-state run, flat timing, idle power, clock insertion and skew, IR drop of both levels added; `make check-faults` plants a fault for each of the flat-timing, idle-power, clock-tree and IR-sum checks and expects the check to fail on it; the flat-timing and idle-power faults have not yet been run on a top's sign-off output (`signoff/pending`, row `own_check_faults`) |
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
