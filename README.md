# Balmhorn-RAE

Balmhorn-RAE is the satellite reacquisition engine of a dead-reckoning GNSS receiver. It searches a narrow window of code and Doppler cells around the predicted position of up to 16 GPS satellites and decides each cell with a sequential probability ratio test. It is built in sky130hd at 75 MHz as four hardened correlator partitions (`rae_corr`) around a top (`rae_top`) with six SRAMs.

![Balmhorn-RAE correlator partition, routed](runs/layout.png)

The picture is the routed correlator partition of run C4 (628.32 um square, pins on the west edge), drawn by `flow/common/picture.tcl` with each lane in its own colour and the dump serializer and control in blue along the pin edge. The routed top of run T18f is in `runs/t18f_top_routed.png` (T18g differs from it by 13 cells of two closure rounds; those of runs T18e, T18c, T18b, T18, T17c and T15a in `runs/t18e_top_routed.png`, `runs/t18c_top_routed.png`, `runs/t18b_top_routed.png`, `runs/t18_top_routed.png`, `runs/t17c_top_routed.png` and `runs/t15_top_routed.png`), drawn by the same script: the four partitions in the outer columns (green), the four banks in the spine (yellow), the two window maps under the lower partitions (teal), and the units' cells in their own colours (SPRT updaters orange, lane scheduler pink, builder light green, result queue brown).

## Status

The correlator partition passes its whole sign-off run on RTL V11 (SIGNOFF PASS, runs C7, C8 and C9, recorded in `runs/signoff.csv`); run C9 rebuilt it from the committed files on a new machine with every recorded figure equal. The top's run T18g, the latest, was judged by a whole sign-off run (SIGNOFF PASS, 30 items, recorded in `runs/signoff.csv`; its lock item N/A in the folder of its rounds, where there was no lock to compare), and the project's flat timing across both levels passes on it at every corner in both modes; run T18e before it passed its whole sign-off run (SIGNOFF PASS) but missed flat timing by 0.215 ns. Both were made by hand from run T18's database with closure rounds run one at a time, and `make` at this commit does not rebuild them (below). The engineering change, applied to T18e (run E8), is not signed off.

RTL V10 was frozen after the first full pass (`doc/plan.rst`, section "RTL freeze"). Three changes followed, each for a failing check:

- V11 holds every clock gate that clocks reset registers open while its reset is asserted. Sign-off gate-level simulation of the synthesized top failed from random starts, because a lane behind a closed gate kept a random dwell state through reset (review finding V2).
- V11 also copies `LLR_OFFSET` into each SPRT updater beside its adders, since the path from the register file missed setup by 1.35 ns in run T8's sign-off.
- V12 makes the updaters' Kogge-Stone adder a module with its tree levels kept. Synthesis had folded them into ripple chains of `maj3` cells, and run T10 missed setup by 5.52 ns after its global route. The top grew from 35,222 to 46,564 synthesized cells (40,733 logic cells, which sign-off's size check holds to 45,000).

Run T18e (`runs/t18c_t19_relay_skew.rst`) is run T18b's last closure database (`runs/t18b_top_buffers_guides.rst`: run T18's routed top with three more closure rounds) with three more rounds of the closure stage, one of commit aab7f45 (run T18c) and two of commit 43a370b (runs T18d and T18e). The closure times the routed top on its extracted parasitics and repairs it as an engineering change on the saved database: antenna diodes, and a buffer with a larger gate where diodes cannot serve; a buffer halfway on long nets whose routed detours break the slew limit; one guide box around the pins of a net whose global route crossed a partition; the nets of the input's router violations routed again; port-register clocks, with a relay buffer at registers that lie more than 150 um from their branch; clock nets over the sink slew limit relayed or shared between two buffers; useful skew, which moves the launch register of a failing path earlier within its gating domain where the paths into it keep the margin; setup and hold repair; and, after its own route, diodes on the nets that the route left over the antenna rule, routed again. T18c's whole sign-off run was OPEN on setup alone (-0.017 ns on 4 endpoints); T18d's seventh round met setup but left one buffer of its setup repair over the slew and capacitance limits, which T18e's eighth round repaired. T18e's whole sign-off run passes every group (setup +0.017 ns at ss, hold +0.046 ns, clock-pin slew, antennas, routing, LVS, DRC, IR). The project's own flat timing across both levels missed setup on T18e by 0.215 ns, on the core reset synchronizer's path through the top's reset tree into two partitions' lane clock gates: the partition's Liberty view carries its setup checks without the 5% on-chip variation of the paths inside it, and the reset reached the partitions at the end of a 7.1 ns fanout tree that crossed the die four times.

The latest top is run T18g (`runs/t18f_e7_reset_branch.rst`): T18e with four more closure rounds of commits d05756d to 486f087 (runs T18f after the first two). The closure now times the partition's setup checks 25% longer in its own view, gives a partition input that still misses setup a repeater branch of its own from the earliest net of its driver chain (the core reset into `u_corr1` and `u_corr3`: six buf_16 from the tree's inverter, +3.3 ns of setup on estimates of the new nets), repairs setup below its 0.05 ns margin, repeats a repair that stops on the extracted parasitics on placement estimates and reads those parasitics again, and repairs the nets that its setup repair makes for slew and capacitance. T18f's whole sign-off run was OPEN on one antenna net alone (setup +0.005 ns, hold +0.046 ns); T18g's twelfth round took that net and the eleventh round's oversized split buffer, and its whole sign-off run passes every group (SIGNOFF PASS: setup +0.005 ns at ss, hold +0.046 ns, clock-pin slew 142 ps, port-register skew 0.430 ns, antennas, routing, LVS, DRC, IR). Flat timing passes on both (setup +0.005 ns at ss, hold +0.015 ns at ff, in func and shift). Idle power stays open (21.99% on T18g). T18b to T18g were made by hand in scratch folders from the named commits, so `make` at this commit does not rebuild them: it rebuilds the top from its routed database with three closure rounds; run T19 did so at commit 13e3dc0 and stopped in its second round on a repair error (RSZ-0074) that commit 4cfc42f takes up, so no top has yet come from `make` at a commit of this session.

The engineering change is repaired on its global routes, with new registers on the nearest clock leaf and buffers on frozen nets that gain distant loads, and, once routed, on its extracted parasitics (`doc/eco.rst`; runs E1 to E5 in `runs/e1_eco_first_routed.rst`, E6 in `runs/t18b_top_buffers_guides.rst`). Run E7 applied it to T18e and found the change's own read-data path 0.727 ns short once extracted, which the global routes' estimate had read +0.180 ns; run E8 (commit 1800706) repaired that path on the extracted parasitics to -0.010 ns and was judged by a whole sign-off run (SIGNOFF OPEN on setup, antenna and electrical, 27 items passed; recorded). Open on E8: the frozen top's reset arc into `u_corr1/rst_n` at -0.023 ns, slowed by the change's new loads on the reset tree (T18g runs that arc on its own branch), 2 pins 0.03 ns over the slew limit and one 1.9 fF over the capacitance limit on the change's own nets, and 7 antenna nets, 5 of them frozen nets that the change routed again. The frozen check, hold (+0.038 ns), clocks, routing, LVS, DRC and IR pass. Run E9 applied the change to T18g after T18g's sign-off; a sign-off run of its open groups reads setup -0.039 ns on the change's own path into an SPRT updater, 6 antenna nets and one frozen net 1 fF over its capacitance limit, and it has no whole sign-off run.

The history of the top's runs, with the cause and fix of each miss, is in `runs/runs.rst` and the records it names.

## Targets and results

The targets are those of the Balmhorn-RAE specification and the locked limits of each level. Figures name the run that made them (records in `runs/`, with the commit of each run in `runs/runs.rst`). The partition figures are from run C7 (commit f3c3ef0, RTL V11) and its recorded whole sign-off run, which runs C8 and C9 (commit 27c33ac) repeated figure for figure. The top figures are from run T18g (run T18e's database with four more closure rounds of commits d05756d to 486f087, RTL V12, partition C9), whose whole sign-off run (SIGNOFF PASS) is recorded in `runs/signoff.csv`, and where a row says so from other runs (run T18f is T18g without its last two rounds).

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
| Top setup, func, ss | slack >= 0 | +0.005 ns (T18e: +0.017 ns; T18f11: -0.015 ns on 4 endpoints) | T18g sign-off | met |
| Top hold, all corners and modes | slack >= 0 | +0.046 ns (T18e: +0.046 ns) | T18g sign-off | met |
| Top port-register skew | 0.5 ns | 0.430 ns, met at ss, tt and ff | T18g sign-off | met |
| Top clock-pin slew | 150 ps | 142 ps at tt (T18e: 139 ps; T18b: 203 ps on 24 pins, below branch buffers 460 to 640 um from their registers, since relayed) | T18g sign-off | met |
| Top routing, LVS | no violation | no short, LVS passes | T18g sign-off | met |
| Top DRC, IR | no violation, 2% | DRC passes; supply and IR checks pass | T18g sign-off | met |
| Top slew, capacitance | Liberty and SDC limits | all pins within the limits (T18f11: 6 pins at 2.4 ns of slew behind one undersized split buffer; T18d likewise) | T18g sign-off | met |
| Top antennas | none | none (T18f: 1 net on met5) | T18g sign-off | met |
| Top equivalence, RTL match, structure, crossings | proved, clean | pass | T18g sign-off | met |
| Top bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 98.7% and 97.4%, 26/30 and 18/20 (RTL V12) | F8 | met |
| Top gate-level simulation, random starts | pass | synthesized and final netlists, all runs pass | T18g sign-off | met |
| Top outline, channels between partitions | 1.3:1, at most 30 um | 1.2999:1, 29.92 um | T7, T8 | met |
| Top scan chains, shift | at most about 1,200 flops | 25 chains, longest 1,098, shift intact on the final netlist | T18g and T18f, `check-scan-top` | met |
| Top control outputs after reset | no unknown | none in 3,012 cycles on the final netlist | T18g and T18f, `check-control-x-top` | met |
| Partition clock pins against the top registers facing them | within 0.8 ns | within 0.8 ns at ss, tt and ff | T18g and T18f, `check-clock-tree-top` | met |
| Decisions per epoch | at least 192 | 192 | T17c sign-off bench | met |
| Reload, dump to new load | at most 60 cycles | 60 in the workload, 80 in the sweep run | T17c sign-off bench, F5 | open (V1) |
| Idle power against full load | at most 15% | 21.99% on T18g and T18f (idle 9.79 mW against 44.53 mW; T18e 21.99%, T18c 21.98%; on T18b 22.06%, 9.13 mW of it the clock network, which runs in idle from the root to every gate; on T15a only an RTL gate on the top's register tree in idle would stop it); the synthesized estimate without a tree was 4.94% (P1) | T18g and T18f, `check-idle-power` | open |
| Flat timing across both levels, extracted | slack >= 0 | setup +0.005 ns at ss, hold +0.015 ns at ff, met at ss, tt and ff in func and shift (T18e: setup -0.215 ns on the core reset's path into the lane clock gates of u_corr1 and u_corr3, which the partition's Liberty view passed; now on its own repeater branch) | T18g and T18f, `check-flat-timing` | met |
| Static IR drop of both levels added | 3% | 0.309% (VSS), both levels added at the partitions' cells | T18g and T18f, `check-ir-sum` | met |
| Top own cells | 30,000 ceiling, 15,000 planned | 40,733 logic cells (46,554 with buffers); sign-off's size check passes at 1.5 times the ceiling | T13, T15a sign-off | open against the specification |
| Partition cells | 16,000 planned | 17,323 synthesized | C7 | estimate exceeded by 8% |
| Top bench run time | all runs of one bench under 40 s | 76 to 83 s alone under load (F15), 92 to 103 s in CI (F12 to F14), 32.5 s in F8; the RTL's gated clocks and the sign-off command's SRAM models take 95% of it, the bench 5% (`runs/f15_top_bench_profile.rst`) | F15, F12 to F14 | open |
| Engineering change sign-off | SIGNOFF PASS, same limits | SIGNOFF OPEN on run E8 (the change on T18e): frozen check, hold (+0.038 ns), clocks, routing, LVS, DRC, IR, gate-level simulation and mutants pass; open are setup -0.023 ns on the frozen top's reset arc into `u_corr1/rst_n`, which the change's new loads slow, 2 pins 0.03 ns over the slew limit and one 1.9 fF over the capacitance limit on the change's nets, and 7 antenna nets (5 frozen nets routed again); E6 on T18b read setup -0.119 ns, hold -0.080 ns, 14 antenna nets | E8 sign-off | open |

## Building

| Command | What it does |
|---|---|
| `make rae_corr`, `make rae_top` | Runs a level from RTL to GDS, stage by stage (`-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-finish`; the top adds `-closure`, `-closure2` and `-closure3` after `-route`, three rounds of repair on the saved routed database: antenna diodes and buffers, buffers on long nets over the slew limit, new guides for nets whose global route crossed a partition, port-register clocks, clock nets over the sink slew limit and useful skew on failing launches in the first two, a repeater branch of its own for each partition input that misses setup, setup below a 0.05 ns margin and hold in all three, and antenna diodes after each round's own route). A stage is redone when the content of its inputs changes |
| `make views` | Writes GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of each level into `build/LEVEL/views/` |
| `make eco` | Applies the engineering change in `eco/` to a copy of the RTL and to the routed top, and finishes the ECO database; `make eco-frozen-list` then writes the ECO sign-off's list of removed frozen cells from the change's report (`scripts/eco_frozen_except.py`) |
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
