# Balmhorn-RAE

Balmhorn-RAE is the satellite reacquisition engine of a dead-reckoning GNSS receiver. It searches a narrow window of code and Doppler cells around the predicted position of up to 16 GPS satellites and decides each cell with a sequential probability ratio test. It is built in sky130hd at 75 MHz as four hardened correlator partitions (`rae_corr`) around a top (`rae_top`) with six SRAMs.

![Balmhorn-RAE correlator partition, routed](runs/layout.png)

The picture is the routed correlator partition of run C4 (628.32 um square, pins on the west edge), drawn by `flow/common/picture.tcl` with each lane in its own colour and the dump serializer and control in blue along the pin edge. The routed top of run T17c is in `runs/t17c_top_routed.png` (that of run T15a in `runs/t15_top_routed.png`), drawn by the same script: the four partitions in the outer columns (green), the four banks in the spine (yellow), the two window maps under the lower partitions (teal), and the units' cells in their own colours (SPRT updaters orange, lane scheduler pink, builder light green, result queue brown).

## Status

Nothing is signed off at this commit but the correlator partition. The partition passes its whole sign-off run on RTL V11 (SIGNOFF PASS, runs C7, C8 and C9, recorded in `runs/signoff.csv`); run C9 rebuilt it from the committed files on a new machine with every recorded figure equal. The top and the engineering change are not signed off.

RTL V10 was frozen after the first full pass (`doc/plan.rst`, section "RTL freeze"). Three changes followed, each for a failing check:

- V11 holds every clock gate that clocks reset registers open while its reset is asserted. Sign-off gate-level simulation of the synthesized top failed from random starts, because a lane behind a closed gate kept a random dwell state through reset (review finding V2).
- V11 also copies `LLR_OFFSET` into each SPRT updater beside its adders, since the path from the register file missed setup by 1.35 ns in run T8's sign-off.
- V12 makes the updaters' Kogge-Stone adder a module with its tree levels kept. Synthesis had folded them into ripple chains of `maj3` cells, and run T10 missed setup by 5.52 ns after its global route. The top grew from 35,222 to 46,564 synthesized cells (40,733 logic cells, which sign-off's size check holds to 45,000).

Run C7 rebuilt the partition's clock tree step so that every clock gate of port registers is moved to the tap that brings them nearest the mean arrival of all registers (`runs/c7_partition_port_skew.rst`): port-register skew at ss fell from 0.481 ns (run C6) to 0.209 ns against 0.3 ns, and setup rose to +1.61 ns. Run C8 rebuilt it from the committed files in a new build folder with every figure equal, and its configuration now plants the faults of the partition's own scan, four-state and floorplan checks (3 of 3 caught).

The top now has a closure stage of its own after the route (`flow/common/closure.tcl`, `runs/t15_top_closure_stage.rst`): each corner is extracted in a session of its own, port registers outside 0.4 ns of the mean clock arrival get their own clock branch or delay, and setup and hold are repaired as an engineering change on the saved routed database. Run T15 is the top rebuilt from synthesis on partition C8 with this stage. Its first complete closure (T15a, commit 32999e3) was judged by a trial sign-off run on a copy of its database (`build/signoff_runs/t15a`, not recorded): the port-register skew items pass for the first time at every corner and in both modes, where T13 read 2.21 ns against 0.5 ns. Still open on T15a: clock-pin slew at tt (427 ps against 150 ps on 45 pins, on a port gate that drives 17 registers over 200 um directly), setup (-2.12 ns, 68 endpoints), hold (-0.044 ns at tt, 13 endpoints), eight router shorts (three nets at the bottom pin rows of banks 3 and 1, where met5 straps run under the pins, and one at a probe cell), 706 antenna nets, slew and capacitance on long repeater chains, and the supply check, which a probe cell that the first closure sized a buffer into (wire459, `probec_p_8`) cut off. The closure stage now leaves out the platform's don't-use cells and buffers long port-gate nets. T15's second closure with both repeated the first one's repairs, stopped again on a pin without access (DRT-1231), and its whole reroute from the guides stalled at its 50th iteration with 101 violations; it was stopped, so T15 has no finished top and the top's figures here are T15a's. The next steps are listed at the end of `runs/t15_top_closure_stage.rst`: the pin-access stop, the met5 straps under two banks' pin rows, the tree's clock slew and idle power, and antennas.

Run T15c (commit c3f16e7) is T15's third closure, with a pin-access step: where the router names a pin without access point (DRT-1231), the nets at that cell and within 5 um of it are routed again, and one such round of 85 nets let the route finish. Its whole sign-off run was read in part before its machine stopped and lost the run and its build folder (`runs/t15_top_closure_stage.rst`, section "Run T15c"): the supply and IR checks pass again, the clock-pin slew at tt fell to 243 ps, setup stayed at -2.15 ns on the same path as T15a although the closure's own estimate read -0.21 ns, hold missed by 1.4 ps at ff on one endpoint, and 710 antenna nets, 85 slew pins at ss and 10 shorts stood, the listed ones at SRAM pin rows under met5 straps. The met5 offset is now chosen from the placed SRAMs (3.63 um clear of every pin row), and the closure repairs slew and capacitance on its extracted parasitics first. Run T16 rebuilt the top with that grid (`runs/t16_top_met5_offset.rst`): no router violation lay at an SRAM pin row in its detailed route, but its placement came out differently, its global route overflowed 524 against T15's 166, above the 500 at which the flow repairs timing and antennas after global routing, and its detailed route was stopped in its 14th iteration at 263 violations, most of them over bank 2 and in the congested band. A trial of the same inputs with the old offset repeated T15's placement and its overflow of 166, so the move of the straps alone changed the placement. T16 has no finished top.

Run T17 (commit e66bbe4, `runs/t17_top_met5_cuts.rst`) keeps the met5 straps at 27.20 um, where the placement is T15's, and takes out after placement each strap segment nearer an SRAM pin row than 1.8 um. Its global route overflowed 86 (T15: 166), and its route ended at 12 met5 shorts, none at a pin row. Its first closure ran out of time in its router. Run T17c is that closure again with the router capped at 24 iterations (commit dbccacf), finished and judged by a whole sign-off run, the first recorded for the top since T14b: setup -0.961 ns on 53 endpoints (T15c: -2.15 ns on 70), hold -0.0047 ns on one endpoint, DRC and IR pass, 14 router shorts and one LVS short through them, 690 antenna nets, clock-pin slew 260 ps at tt, and 53 pins over the slew limit at ss. Its verdict reads FAIL only because two pending rows (levels, record) no longer had anything failing under them; they are removed. The shorts on cut spans came from the grid's pin shapes, which the cut had left over the straps, and the clock slew from weak pad, skew and branch buffers. Run T18 (`runs/t18_top_pin_cuts.rst`) cuts the pin shapes with the straps and every strap within 10 um of a pin row (commit e1bfebb): its detailed route ended at 2 violations (T17: 12), none on a cut span or at a pin row, and its closure read -0.700 ns setup extracted before its repairs (T17: -1.780 ns). Its closure (commit ca2e551) sizes weak clock drivers and puts 2,499 antenna diodes in with the timing change, but its router stopped inside its third iteration on a pin without access point, and its retry in the same session converged far more slowly than a first attempt, so T18 has no finished top at this commit.

## Targets and results

The targets are those of the Balmhorn-RAE specification and the locked limits of each level. Figures name the run that made them (records in `runs/`, with the commit of each run in `runs/runs.rst`). The partition figures are from run C7 (commit f3c3ef0, RTL V11) and its recorded whole sign-off run, which runs C8 and C9 (commit 27c33ac) repeated figure for figure. The top figures are from run T17c (closure of commit dbccacf on the route of run T17, commit e66bbe4, RTL V12, partition C9), whose whole sign-off run is recorded in `runs/signoff.csv`, and where a row says so from run T15a (commit 32999e3), judged by a trial whole sign-off run on a copy of its database.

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
| Top setup, func, ss | slack >= 0 | -0.961 ns, 53 endpoints, TNS -12.6 ns (T15c: -2.15 ns, 70) | T17c sign-off | open |
| Top hold, all corners and modes | slack >= 0 | -0.0047 ns at tt on 1 endpoint | T17c sign-off | open |
| Top port-register skew, clock slew | 0.5 ns, 150 ps | within 0.5 ns at every corner; 260 ps at tt on 42 pins | T17c sign-off | skew met, slew open |
| Top routing, LVS | no violation | 14 shorts: on cut strap spans under the grid's pin shapes, over bank 2's north pin row, and along u_corr2's pin edge; LVS 1 short through them | T17c sign-off | open |
| Top DRC, IR | no violation, 2% | DRC passes; supply and IR checks pass | T17c sign-off | met |
| Top slew, capacitance | Liberty and SDC limits | 53 pins over the slew limit at ss (worst 4.26 ns), 6 over capacitance | T17c sign-off | open |
| Top antennas | none | 690 nets (worst ratio 483.17 against 400) | T17c sign-off | open |
| Top equivalence, RTL match, structure, crossings | proved, clean | pass | T17c sign-off | met |
| Top bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 98.7% and 97.4%, 26/30 and 18/20 (RTL V12) | F8 | met |
| Top gate-level simulation, random starts | pass | synthesized and final netlists, all runs pass | T17c sign-off | met |
| Top outline, channels between partitions | 1.3:1, at most 30 um | 1.2999:1, 29.92 um | T7, T8 | met |
| Top scan chains, shift | at most about 1,200 flops | 25 chains, longest 1,098, shift intact on the final netlist | T17c, `check-scan-top` | met |
| Top control outputs after reset | no unknown | none in 3,012 cycles on the final netlist | T17c, `check-control-x-top` | met |
| Partition clock pins against the top registers facing them | within 0.8 ns | within 0.8 ns at ss, tt and ff (u_corr3 at 0.004 ns at ff) | T17c, `check-clock-tree-top` | met |
| Decisions per epoch | at least 192 | 192 | T17c sign-off bench | met |
| Reload, dump to new load | at most 60 cycles | 60 in the workload, 80 in the sweep run | T17c sign-off bench, F5 | open (V1) |
| Idle power against full load | at most 15% | 21.76% (idle 9.61 mW against 44.18 mW; on T15a 8.91 mW of the idle figure was the clock network); the synthesized estimate without a tree was 4.94% (P1) | T17c, `check-idle-power` | open |
| Flat timing across both levels, extracted | slack >= 0 | setup -1.027 ns (ss), hold -0.194 ns (ss), -0.105 ns (tt), -0.083 ns (ff), the worst hold from scan_in ports | T17c, `check-flat-timing` | open |
| Static IR drop of both levels added | 3% | 0.306% (VSS), 0.298% (VDD), both levels added at the partitions' cells | T17c, `check-ir-sum` | met |
| Top own cells | 30,000 ceiling, 15,000 planned | 40,733 logic cells (46,554 with buffers); sign-off's size check passes at 1.5 times the ceiling | T13, T15a sign-off | open against the specification |
| Partition cells | 16,000 planned | 17,323 synthesized | C7 | estimate exceeded by 8% |
| Top bench run time | all runs of one bench under 40 s | 76 to 83 s alone under load (F15), 92 to 103 s in CI (F12 to F14), 32.5 s in F8; the RTL's gated clocks and the sign-off command's SRAM models take 95% of it, the bench 5% (`runs/f15_top_bench_profile.rst`) | F15, F12 to F14 | open |
| Engineering change sign-off | SIGNOFF PASS, same limits | bench passes eight runs (`make eco-bench`); run E4 on a copy of T17c's top wrote the first ECO database and GDS (965 nets routed again, 16 router violations, setup -0.068 ns and hold +0.050 ns on placement parasitics); its sign-off run, read before it ended, fails setup by 18.5 ns on new loads of frozen register-file outputs, hold by 0.77 ns, slew, clocks, antennas and the frozen check (`runs/e1_eco_first_routed.rst`); E1 to E3 stopped before a database | E4, E1 to E3 | open |

## Building

| Command | What it does |
|---|---|
| `make rae_corr`, `make rae_top` | Runs a level from RTL to GDS, stage by stage (`-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-finish`; the top adds `-closure` after `-route`, its timing and port-register clock repair on the saved routed database). A stage is redone when the content of its inputs changes |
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
