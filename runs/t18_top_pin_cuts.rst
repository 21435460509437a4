.. ============================================================================
.. t18_top_pin_cuts.rst -- run T18, met5 pin cuts and closure repairs
.. ============================================================================

====================================================================
Run T18: met5 pin shapes cut, weak clock drivers and antenna diodes
====================================================================

1. Inputs
=========

T18 is run T17's placement and clock tree (commit e66bbe4, partition C9)
routed again from its global route with two changes to the met5 cuts
(commit e1bfebb), and finished by the closure of commit ca2e551:

* the grid's pin shape over a cut strap is cut with the strap, since
  T17c's six shorts on cut spans lay under pin shapes that the cut had
  left (``runs/t17_top_met5_cuts.rst``, section 7);
* every strap within 10 um of an SRAM pin row is cut over the row's span
  and 10 um either side, twelve segments against T17's five;
* the closure sizes clock drivers whose sinks see more than 0.22 ns at ss
  to clkbuf_16, splits clkbuf_16 nets whose sinks see more than 1.0 ns,
  and puts antenna diodes on the nets over the rule before its timing
  repair.

The tree step's change of commit e557654 (no tap on a pad buffer's net)
is not in T18, whose tree is T17's.

2. Global and detailed route
============================

.. code-block:: text

   [INFO FLW-0910] met5 cuts: 12 strap segments taken out near 12 SRAM pin rows
   [INFO FLW-0987] global route overflow 90: the flow's repairs and the antenna jumpers follow
   [INFO GRT-0302] Inserted 1369 jumpers for 1156 nets.
   [INFO ANT-0002] Found 602 net violations.
   worst slack max 0.19
   worst slack min -0.11

The detailed route's count fell to 2 by its 43rd iteration and stayed
there to its 64th (T17: 12). Both are met5 shorts of
``clknet_0_u_sample_sync.sample_clk``, against the VSS strap at y 1168.0
and the VDD strap at y 1195.2 um, at x 434 um along u_corr2's pin edge,
where T17's ``_04051_`` shorted too. No short lies on a cut span or over
bank 2's north pin row. The route stage's estimate before the closure was
-0.216 ns setup and -0.037 ns hold.

3. Closure
==========

.. code-block:: text

   [INFO FLW-0980] routed rae_top before closure: func setup -0.700 ns (TNS -34.15), hold 0.017 ns (TNS 0.00), extracted
   [INFO FLW-0984] port-register clocks: 339 port registers from 7.108 to 8.970 ns, mean of all registers 7.621 ns, 67 outside +/-0.40 ns
   [INFO ANT-0002] Found 734 net violations.
   [INFO GRT-0015] Inserted 2499 diodes.
   [INFO FLW-0914] weak and long clock nets: 28 drivers sized to clkbuf_16, 5 nets split
   [INFO FLW-0984] port-register clocks: 339 port registers from 6.334 to 8.658 ns, mean of all registers 7.498 ns, 94 outside +/-0.40 ns
   [INFO FLW-0985] port-register clocks: 70 late registers on 15 new branches, 1 without an earlier net within 700 um, 25 clock buffers on 11 early leaf nets
   [INFO FLW-0980] cells new or resized: 2824
   [INFO FLW-0980] nets routed again: 5398

The extracted setup before the closure was -0.700 ns, against T17's
-1.780 ns on the same placement. The setup repair ended at +0.031 ns and
the hold repair put in 173 buffers, both with wire-load models on the
nets that the repair had changed (EST-0027).

The first closure's router stopped inside its third iteration with
DRT-1231 on ``u_builder.map_wr_data[23]/RESET_B`` (an sdfrtp_4 at x 1452.7,
y 620.2 um, in the channel between banks 3 and 2, with a clkbuf_16 of the
tree and four of the new diodes within 3 um). Its retry in the same
session, with the wires of the 55 nets at that cell destroyed, read
35925, 10843, 9520, 5917, 5415, 5210 and 5143 after seven iterations,
against 30924 and 5905 for the first attempt and 17380, 3791, 2750, 478,
199 and 68 in T17c's closure, and was stopped. The retry was then made to
destroy every changed net's wires again (commit ca2e551), on the reading
that the failed attempt had left them half routed, and the closure was run
again from its start. It repeated the first attempt to the cell (30924,
5905, DRT-1231 at the same pin), and its retry read 35925 again after its
first iteration, so the failed attempt had left nothing in the database
and that reading was wrong: the retry in the same session starts from the
same wires and still converges far more slowly than a first attempt. In
T17c's closure and in the diode trial the router stopped before its first
iteration, in pin access, and the retry converged. The second closure was
stopped in its retry's first iteration.

A trial session on the closure's saved database before its route
(``5_4_closure_placed.odb``) destroys the wires of the same 55 nets and
routes in a fresh session, to see whether a new session converges as a
first attempt does.

The trial (8 threads, beside the engineering change's route) passed the
third iteration without DRT-1231 and read 30964, 5882, 4559, 956, 454,
249, 182, 123, 104 and 88 after its first ten, where T17c's closure read
57, so a fresh session with those nets' wires destroyed converges as a
first attempt does. It was stopped there to free the machine for CI.

4. Closure route in a new session
=================================

The closure was split at ``5_4_closure_placed.odb`` (commit a48cb78):
each attempt of its detailed route runs in a new session
(``flow/common/closure_route.tcl``), and an attempt that stops on DRT-1231
writes the pins that it names for the next one, which first destroys the
wires of the nets at those cells. The third closure repeated the first
one's repairs figure for figure (2,824 cells new or resized, 5,398 nets
routed again), and its first attempt stopped at the same pin after 30924
and 5905 violations. The second attempt destroyed the wires of the same 55
nets and converged:

.. code-block:: text

   [INFO FLW-0980] closure route: 55 nets at 1 pins without access routed again
   violations by iteration: 30964 5882 4559 956 454 249 182 123 104 88 47 31 31 2 (2 to the 24th)
   [INFO DRT-0267] cpu time = 02:14:12, elapsed time = 00:29:15
   [INFO ANT-0002] Found 146 net violations.

The two violations left are the route stage's own, the sample clock's
met5 jog across the VSS and VDD straps at x 434 um over u_corr2, which no
closure change touched. The session then stopped on a segmentation fault
in OpenSTA (``Graph::pinVertices``, from ``get_property ... arrival``) in
the clock check after the fill, with the routed database already saved.
The same query ran in a new session once the constraints had been read
again, so the figures are now read by ``flow/common/closure_timing.tcl`` in
a session of its own, slacks first (commit 77e52e8). That script was run
outside ``make`` on the saved database, the stage's stamp was written for the
committed inputs, and make went on from there. On extracted parasitics
the first round then read:

.. code-block:: text

   [INFO FLW-0980] routed rae_top after closure: func setup -0.257 ns (TNS -3.70), hold -0.624 ns (TNS -13.00), extracted
   [INFO FLW-0984] port-register clocks: 339 port registers from 6.647 to 8.246 ns, mean of all registers 7.719 ns, 25 outside +/-0.40 ns

The hold misses are scan shift paths into the result queue
(``u_sprt3.inc_sum[14]`` to ``u_result.u_queue.g_entry[24].word[22]/SCD``,
launch clock 6.10 ns, capture clock 7.90 ns at ss). The queue's registers
came 1.8 ns later than their scan neighbours once the new clock branches
were routed, and the hold repair had judged those branches on wire-load
models (EST-0027). A second round of the closure (stage ``closure2``,
``5_5_closure``) now starts from the first round's result and repairs
setup and hold on its extracted parasitics, without moving any clock.

A probe of the sample clock's jog: the global route plans the net's
vertical step over u_corr2 in gcells of no met4 capacity (capacity 0,
usage 1), because the channel along the partition's pin edge (x 627 to
676 um, y 1159 to 1193 um) is full by one track. Closing the partition's
and SRAMs' met4 supply pins for the routers (208 shapes) left the global
route's overflow at 90 and the net on the same path, so that change was
not kept.

5. Second closure round
=======================

The second round (commit 77e52e8) read the first round's result, put 832
diodes on the 146 nets over the antenna ratio, repaired setup and hold on
the extracted parasitics, and routed 3,042 nets again in one attempt
(30 min at 8 threads):

.. code-block:: text

   [INFO FLW-0980] antenna repair: 146 nets over the rule, 832 diodes
   [INFO FLW-0980] cells new or resized: 1116
   [INFO FLW-0980] nets routed again: 3042
   violations by iteration: 14792 2510 1801 363 162 75 75 4 2 (2 to the 24th)
   [INFO ANT-0002] Found 68 net violations.
   [INFO FLW-0980] routed rae_top after closure: func setup -0.170 ns (TNS -1.26), hold -0.009 ns (TNS -0.01), extracted
   [INFO FLW-0984] port-register clocks: 339 port registers from 6.595 to 8.361 ns, mean of all registers 7.771 ns, 25 outside +/-0.40 ns

The two violations are again the sample clock's jog over u_corr2. The
worst setup path is inside the lane scheduler (``u_sched.sel_lane[1]`` to
``u_sched.load_phase[105]``), whose capture clock arrives 1.33 ns before
its launch clock at ss. The worst hold path in the flow's view is
``u_regs.wdata_pin[10]`` to ``u_regs.reg_rdata[27]`` (-0.009 ns).

==========================================  ==============  ==============  ==============
Figure (closure's own, extracted)           Before closure  First round     Second round
==========================================  ==============  ==============  ==============
Setup in func at ss                         -0.700 ns       -0.257 ns       -0.170 ns
Setup TNS                                   -34.15 ns       -3.70 ns        -1.26 ns
Hold, flow's view                           +0.017 ns       -0.624 ns       -0.009 ns
Nets over the antenna ratio (router)        734             146             68
Router violations                           2               2               2
==========================================  ==============  ==============  ==============

6. Whole sign-off run
=====================

T18's finished top (the flow's finishing stage on the second round's
database) was judged by a whole sign-off run with ``--record``, in a
checkout of commit e1bfebb with the closure files, Makefile and pending
list of commit 77e52e8 (the lock item reads N/A there, since that checkout
has no locked copy beside it; the lock passes in the project's own
checkout). The figures are in ``runs/signoff.csv``.

.. code-block:: text

   OPEN  slack        42 of 45 items passed
           fail setup/func/ss_100C_1v60: -0.18501 ns, u_sched.sel_lane[1] to u_sched.load_phase[105]; 11 of 17910 endpoints miss, by 1.423 ns in all
           fail hold/func/ff_n40C_1v95: -0.017847 ns, u_regs.wdata_pin[10] to u_regs.reg_rdata[27]/SCD; 1 of 17902 endpoints miss
   OPEN  clocks       12 of 16 items passed
           fail port_skew/func/ss_100C_1v60/clk: 1.1271 ns (at most 0.5), u_sprt3.env_slot[5]/CLK at 6.283, mean 7.41; 12 of 337 port registers over
           fail slew/func/tt_025C_1v80: 258.91 ps (at most 150), u_sprt2.bank_wr_data[27]/CLK; 20 of 8648 pins over
   OPEN  antenna      0 of 1 items passed (68 nets)
   OPEN  routing      4 of 6 items passed
           fail shorts: 2 shorts: VDD to clknet_0_u_sample_sync.sample_clk on met5 at 434.700 1196.800 um, VSS to ... at 434.700 1169.600 um
   OPEN  lvs          11 of 12 items passed (1 short, through the two router shorts)
   OPEN  electrical   11 of 19 items passed (slew: 62 pins at ss, worst _32000_/A 4.513 ns; capacitance: 5 pins)
   PASS  drc          3 of 3 items passed, 3689 s
   PASS  ir           2 of 2 items passed
   SIGNOFF OPEN rae_top (not signed off): 24 passed; open: routing, antenna, lvs, slack, clocks, electrical

The table compares the recorded sign-off runs of T17c and T18.

==========================================  ===================  ===================
Item                                        T17c                 T18
==========================================  ===================  ===================
Setup in func at ss                         -0.961 ns, 53 ends   -0.185 ns, 11 ends
Setup TNS                                   -12.6 ns             -1.42 ns
Hold (worst corner)                         -0.0047 ns at tt     -0.0178 ns at ff
Port-register skew at ss                    met                  1.127 ns, 12 regs
Clock-pin slew at tt                        259.5 ps, 42 pins    258.9 ps, 20 pins
Router shorts                               14                   2
LVS shorts                                  1                    1
Antenna nets                                690                  68
Slew and capacitance pins at ss             53 and 6             62 and 5
DRC, IR                                     pass                 pass
Cell area                                   615,340 um2          629,230 um2
==========================================  ===================  ===================

7. The project's own checks
===========================

``make -k checks check-faults`` ran on T18's recorded sign-off output,
with the partition's C9 output beside it, and with the flat timing check
of commit 0a0d627, which counts port budgets from the register that the
top's own sign-off chose:

.. code-block:: text

   PASS floorplan_rules: rae_corr, rae_top
   PASS scan_shift: 25 chains of rae_top shift intact, longest 1098 flops
   PASS control_x: rae_top outputs reg_ack, res_valid, seed_ready known in all 3012 cycles after reset
   FAIL flat_timing: setup slack -0.185 ns (TNS -1.423 ns) in func at ss_100C_1v60
   FAIL flat_timing: hold slack -0.027 ns (TNS -0.061 ns) in func at tt_025C_1v80
   FAIL flat_timing: hold slack -0.034 ns (TNS -0.127 ns) in func at ff_n40C_1v95
   FAIL idle_power: idle power is 22.04% of full load, above 15%
   PASS clock_tree: rae_top at ss, tt and ff, every partition's port registers within 0.8 ns of the top registers facing them
   PASS ir_sum: worst VSS at 0.3086% of 1.80 V across rae_corr and rae_top, within 3.0%

Flat setup is the top's own path. The flat hold misses at tt and ff run
from the partition's dump registers into the SPRT updater
(``u_corr2/u_dump/dmp_i[3]`` to ``u_sprt2.dump_i[3]``), which the top's
own run passes on the partition's Liberty view, so the view is a few
tens of picoseconds optimistic for hold on those outputs. Idle power
(9.764 mW against 44.297 mW) is T17c's within 0.3 points. Each planted
fault was caught: the cut clock parasitics (421 nets), the late partition
clock (u_corr3, 11.3 ns at ss) and the planted drop (3.39% across both
levels).

8. A clock round on T18's second-round database
===============================================

The clock step could not run a second time: on T18's first-round database
it stopped when ``dbInst_create`` returned NULL for ``clkskew_0``, a name
that the first round had taken. With new clock buffers taking the first
free index (commit c211831), a debugging session on that database put 27
buffers on 10 early leaf nets and 3 branches, and its estimate read the
port registers from 7.155 to 8.164 ns about a mean of 7.719 ns, against
6.647 to 8.215 ns before. The closure now runs three rounds (commit
322a6cf). A trial of the clock round on T18's second-round database
(``5_5_closure.odb``, 8 threads, beside CI) read:

.. code-block:: text

   [INFO FLW-0980] routed rae_top before closure: func setup -0.170 ns (TNS -1.26), hold -0.009 ns (TNS -0.01), extracted
   [INFO FLW-0980] antenna repair: 68 nets over the rule, 411 diodes
   [INFO FLW-0914] weak and long clock nets: 5 drivers sized to clkbuf_16, 0 nets split
   [INFO FLW-0985] port-register clocks: 9 late registers on 3 new branches, 2 without an earlier net within 700 um, 29 clock buffers on 10 early leaf nets
   [INFO FLW-0980] cells new or resized: 505
   [INFO FLW-0980] nets routed again: 1453
   violations by iteration: 8457 1138 819 142 72 63 63 4 4 2 (2 to the 24th)
   [INFO FLW-0980] routed rae_top after closure: func setup -0.209 ns (TNS -0.81), hold 0.046 ns (TNS 0.00), extracted
   [INFO FLW-0984] port-register clocks: 339 port registers from 7.254 to 8.218 ns, mean of all registers 7.744 ns, 8 outside +/-0.40 ns

On its own extraction the clock round brought every port register within
0.49 ns of the mean at ss (T18's second round: 1.18 ns before it), with
hold met and setup 0.04 ns worse on a third of the TNS. The two router
violations are the sample clock's jog again. The trial's database was
neither finished nor judged by a sign-off run, and its round was run by
hand in a scratch folder with the scripts of commit c211831, so these
figures are the closure's own and stand in no table of targets.

9. State and next steps
=======================

T18 is the best top so far in setup, antennas, shorts and clock slew, and
the closure now finishes on its own. Its port-register skew regressed:
the first round moved 94 port registers' clocks with new buffers and
branches judged on estimates, and the second round, which moves no clock,
left 12 of them outside 0.5 ns. The next run is to:

* run the closure's three rounds (commit 322a6cf) end to end: the second
  moves port-register clocks again on the first round's routed changes
  and the third repairs timing only, so that each clock change is judged
  on extracted parasitics before the hold repair relies on it;
* route the sample clock's root net inside the channel along u_corr2's
  pin edge. A trial on T18's second-round database replaced the net's 24
  guides with its pins' bounding box, 6.9 um wider, on every layer and
  routed it alone: the router read 4 violations after its first
  iteration, and the trial, at one thread beside the sign-off run, ran
  into its one-hour limit there, so it decided nothing;
* close the macros' met4 supply pins for the routers after the grid is
  drawn. The routing obstructions over the macros leave every met4 pin
  out, and T17c's and E5's ``_04051_`` shorts run on met4 along u_corr2's
  VDD strap at x 437.5 to 439.1 um. A global route of T18's tree with the
  208 supply pin shapes closed kept the overflow at 90 and did not move
  the sample clock's path, which crosses gcells of no capacity;
* take in the tree step's pad taps (commit e557654, not in T18);
* find why 62 pins at ss, mostly on repeater nets of the closure's
  repairs, still exceed the slew limit after the design repair on
  extracted parasitics.
