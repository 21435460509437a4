.. ============================================================================
.. t18b_top_buffers_guides.rst -- run T18b, three more closure rounds on T18
.. ============================================================================

=====================================================================
Run T18b: antenna and slew buffers, and box guides for crossing nets
=====================================================================

1. Inputs
=========

T18b continues run T18 (``runs/t18_top_pin_cuts.rst``: T17's placement and
clock tree, the route of commit e1bfebb, two closure rounds of commit
77e52e8) with three more closure rounds, each run outside ``make`` in a scratch
folder with ``make -f $FLOW_HOME/Makefile ... run
RUN_SCRIPT=flow/common/closure.tcl`` and the round's ``CLOSURE_STEM``,
``CLOSURE_INPUT`` and ``CLOSURE_CLOCKS``, and then finished by the flow
(``do-finish do-gds``):

========  ===============================  ===========  ============================================
Round     Input, output                    Commit       What it adds
========  ===============================  ===========  ============================================
3         5_5_closure, 5_6_closure         c211831      clock round (T18's record, section 8)
4         5_6_closure, 5_7_closure         c6cd82e      timing round with the new buffers
5         5_7_closure, 5_8_closure         e98d5e3      box guides, nets of the route's violations
========  ===============================  ===========  ============================================

Round 4's and round 5's closure scripts were those of the named commits;
the route and timing sessions (``closure_route.tcl``,
``closure_timing.tcl``) were unchanged since commit 77e52e8. ``make`` at
this commit does not rebuild T18b: it rebuilds the top from its clock tree
with the three rounds of the Makefile (run T19).

The new steps of the closure come from T18's sign-off misses:

* Antenna (``flow/common/closure_buffers.tcl``). T18's 68 nets had all
  been through two rounds of diodes. 27 broke the rule on met5, where a
  diode cannot serve: the top layer joins the whole net, driver included,
  and each diode raises the kit's met5 limit by only 174 (400 per um2 of
  diffusion). ``_00506_`` ran 731 um of met5 over a partition into a scan
  flip-flop's D pin (0.159 um2 of gate), ratio 11088 against 6782. The
  closure now reads ``check_antennas`` on the routed wires and puts a
  buffer at each gate over the rule, whose input's gate area brings the
  worst ratio under 80% of the limit (buf_8 to buf_16), so that the long
  wire ends on the larger gate and the old gate hangs on a short net.
  In rounds 4 and 5 every net over the rule got one; commit c576fbc,
  after T18b, limits them to met5 misses and nets whose earlier diodes
  did not serve.
* Slew. T18's 62 pins at ss were on about a dozen nets that crossed the
  SRAM column from the spine and detoured through the channels between
  banks, mostly on met1 and met2 (``net3041``: 3,012 um routed in a box
  880 um wide, 4.5 ns at ss behind a buf_16). ``repair_design`` judges
  them by their Steiner length, so the closure now puts a buf_8 halfway
  (kept 5 um outside any macro) on each net over the slew limit on the
  extracted parasitics whose loads lie over 300 um from the driver.
* Shorts. ``clknet_0_u_sample_sync.sample_clk`` has its three pins within
  60 um of each other in the channel along u_corr2's pin edge. The global
  router, which runs with congestion allowed, found that channel full by
  one track and sent the net 200 um west over u_corr2 on met5, stepping
  north on met4 over the partition; the detailed router's met5 jog there
  was T18's two shorts and its LVS short. The closure now finds nets whose
  pins lie clear of the partitions but whose guides on met1 to met4 cross
  one (``flow/common/closure_guides.tcl``), destroys their wires, and
  gives each one guide box on every layer: its pins' box grown by two
  global-route cells. On T18 it found three such nets.
* Nets that the input's detailed route left with a violation are routed
  again (round 4's router stood at 61 violations in its 10th iteration).

2. Round 4, with and without the buffers
========================================

Round 4 ran twice from the clock round's database, once with the closure
of commit 322a6cf (no buffers, 8 threads) and once with that of commit
c6cd82e (6 threads), side by side:

.. code-block:: text

   [INFO FLW-0980] routed rae_top before closure: func setup -0.209 ns (TNS -0.81), hold 0.046 ns (TNS 0.00), extracted
   [INFO ANT-0002] Found 39 net violations.
   [INFO FLW-0980] antenna repair: 39 nets over the rule, 276 diodes

   with buffers:
   [INFO FLW-0980] antenna buffers: 39
   [INFO FLW-0980] slew buffers: 13
   [INFO RSZ-0034] Found 23 slew violations.
   [INFO FLW-0980] cells new or resized: 334
   [INFO FLW-0980] nets routed again: 824
   violations by iteration: 6192 874 660 144 106 71 62 61 61 11 11 2 (2 to the 24th)
   [INFO ANT-0002] Found 4 net violations.
   [INFO FLW-0980] routed rae_top after closure: func setup -0.138 ns (TNS -0.31), hold 0.047 ns (TNS 0.00), extracted

   without:
   [INFO RSZ-0034] Found 34 slew violations.
   [INFO FLW-0980] cells new or resized: 283
   [INFO FLW-0980] nets routed again: 157
   violations by iteration: 1790 211 135 8 7 7 2 (2 to the 20th)
   [INFO ANT-0002] Found 18 net violations.
   [INFO FLW-0980] routed rae_top after closure: func setup -0.100 ns (TNS -0.22), hold -0.052 ns (TNS -0.05), extracted

Of the 39 antenna buffers, 18 stood before gates over the rule on met5; 33
were buf_8, 3 buf_12 and 3 buf_16. The buffers left 4 nets over the rule
at the router's own check against 18 without them, and hold met, at 38 ps
more setup (TNS -0.31 against -0.22 ns). The two router violations in
both were the sample clock's shorts. The round without buffers was
finished but not judged.

3. Round 5
==========

.. code-block:: text

   [INFO FLW-0980] routed rae_top before closure: func setup -0.138 ns (TNS -0.31), hold 0.047 ns (TNS 0.00), extracted
   [INFO FLW-0980] nets whose guides cross a partition: net4899, _21101_, clknet_0_u_sample_sync.sample_clk
   [INFO FLW-0980] nets with a violation in 5_7_closure_drc.rpt: 1
   [INFO FLW-0980] antenna repair: 4 nets over the rule, 4 diodes
   [INFO FLW-0980] antenna buffers: 4
   [INFO FLW-0980] slew buffers: 0
   [INFO FLW-0980] cells new or resized: 15
   [INFO FLW-0980] nets routed again: 244
   [INFO FLW-0980] guides of clknet_0_u_sample_sync.sample_clk: one box on every layer, 634.8, 1090.2, 696.9, 1221.3 um
   violations by iteration: 2679 446 282 21 11 11 0
   [INFO ANT-0002] Found 5 net violations.
   [INFO FLW-0980] routed rae_top after closure: func setup -0.081 ns (TNS -0.14), hold 0.051 ns (TNS 0.00), extracted
   [INFO FLW-0984] port-register clocks: 339 port registers from 7.255 to 8.245 ns, mean of all registers 7.766 ns, 9 outside +/-0.40 ns

The router ended with no violation: the sample clock's root net routed
inside its box in the channel. The first finish of round 5's database
printed ``ODB-0383`` for each of the 56 buffers of rounds 4 and 5:
``global_connect`` skips a dont_touch cell, and the buffers had been
marked before their supply pins were joined, so all four supply pins of
each were open in the database (the cells' rails abut the rows' rails in
the layout). ``flow/common/closure_join_supplies.tcl`` joined them on the
saved database (commit 0899514, which also joins them in the closure when
it inserts a buffer and at the start of each round), and the flow
finished it again; that finish printed no ``ODB-0383``.

4. Sign-off
===========

The finished top was judged by a whole sign-off run in the worktree of
its rounds (``signoff run signoff/rae_top.toml -j 5 --record``). With no
lock to compare there, its lock item reads N/A. That first run started from
the pending list written for T18, whose rows for routing, LVS and
electrical now name items that pass, so its verdict was FAIL on those
three rows alone:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 266 s
           fail nets: 5 nets break an antenna rule: net3491 on met1 at scan_en_tree_buffer_0_384/A (ratio 1277.41, at most 400.00), net3378 on met3 at u_sprt2.offset[3]$_DFF_P_/D (ratio 789.08, at most 400.00), net1913 on met4 at _50791_/A1 (ratio 408.40, at most 400.00) and 2 more
   FAIL  electrical   19 of 20 items passed, 444 s
           fail pending/*: nothing fails under the pending row rae_top:electrical: remove the row
   OPEN  slack        44 of 45 items passed, 447 s
           fail setup/func/ss_100C_1v60: -0.099247 ns (at least 0), u_sched.lane_active[23]$_DFFE_PN0P_/Q to u_sched.u_gate.u_icg/GATE; 7 of 17910 endpoints miss, by 0.2242 ns in all
   OPEN  clocks       14 of 16 items passed, 912 s
           fail slew/func/tt_025C_1v80: 202.99 ps (at most 150), u_regs.reg_rdata[3]$_DFFE_PN0P_/CLK; 24 of 8648 pins over
           fail slew/shift/tt_025C_1v80: 202.99 ps (at most 150), u_regs.reg_rdata[3]$_DFFE_PN0P_/CLK; 24 of 8648 pins over
   FAIL  routing      6 of 7 items passed, 1154 s
           fail pending/*: nothing fails under the pending row rae_top:routing: remove the row
   PASS  ir           2 of 2 items passed, 1408 s
   FAIL  lvs          12 of 13 items passed, 1820 s
           fail pending/*: nothing fails under the pending row rae_top:lvs: remove the row
   PASS  drc          3 of 3 items passed, 2796 s
   SIGNOFF FAIL rae_top (not signed off): 24 passed; failed: routing, lvs, electrical; open: antenna, slack, clocks; not applicable: lock, frozen, rebuilt, record

Every other group passed (design, size, structure, equivalence, bench,
crossings, parasitics, corners, placement, coverage, grid, power,
exceptions, constraints, SDC, macros, gate-level simulation, RTL, mutants,
levels, goals, faults). The pending list was then written again from
these figures (rows for antenna, slack and clocks; those for routing, LVS
and electrical taken out), and the whole run was repeated with
``--record`` on the same database (section 5).

The table compares the recorded sign-off runs of T18 and T18b.

==========================================  ===================  ===================
Item                                        T18                  T18b
==========================================  ===================  ===================
Setup in func at ss                         -0.185 ns, 11 ends   -0.099 ns, 7 ends
Setup TNS                                   -1.42 ns             -0.224 ns
Hold (worst corner)                         -0.0178 ns at ff     +0.047 ns
Port-register skew                          1.127 ns at ss       met at every corner
Clock-pin slew at tt                        258.9 ps, 20 pins    203.0 ps, 24 pins
Router shorts, LVS                          2, 1 short           none, pass
Antenna nets                                68 (27 on met5)      5 (none on met5)
Slew and capacitance pins at ss             62 and 5             none
DRC, IR                                     pass                 pass
Cell area                                   629,230 um2          632,537 um2
==========================================  ===================  ===================

The worst setup path is the lane scheduler's clock-gate enable: its clock
reaches the gate (``u_sched.u_gate.u_icg/CLK``) 4.0 ns before it reaches
the registers behind the gate, one of which (``lane_active[23]``, at 8.47
ns) launches the enable, so the path has 9.3 ns of the 13.33 ns period before the gate's setup
time and the uncertainty. The other six are sel_lane[1] to four of the
scheduler's load-phase registers (-0.024 to -0.036 ns), T18's worst path,
whose launch clock still arrives 1.3 ns after the capture clock.

5. Recorded sign-off run
========================

The repeated run, with the pending list of this commit, gave every figure
of the first run again and is the one recorded in ``runs/signoff.csv``:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 544 s
   PASS  electrical   19 of 19 items passed, 829 s
   OPEN  slack        44 of 45 items passed, 838 s
   PASS  routing      6 of 6 items passed, 1312 s
   OPEN  clocks       14 of 16 items passed, 1529 s
   PASS  ir           2 of 2 items passed, 1726 s
   PASS  lvs          12 of 12 items passed, 2247 s
   PASS  drc          3 of 3 items passed, 3589 s
   SIGNOFF OPEN rae_top (not signed off): 27 passed; open: antenna, slack, clocks; not applicable: lock, frozen, rebuilt, record

6. The project's own checks
===========================

``make -k checks check-faults`` ran on the first sign-off run's output
(the same database as the recorded run), with the partition's C9 output
beside it:

.. code-block:: text

   PASS floorplan_rules: rae_corr, rae_top
   PASS scan_shift: 25 chains of rae_top shift intact, longest 1098 flops
   PASS control_x: rae_top outputs reg_ack, res_valid, seed_ready known in all 3012 cycles after reset
   FAIL flat_timing: setup slack -0.099 ns (TNS -0.224 ns) in func at ss_100C_1v60
   FAIL flat_timing: hold slack -0.029 ns (TNS -0.067 ns) in func at tt_025C_1v80
   FAIL flat_timing: hold slack -0.035 ns (TNS -0.113 ns) in func at ff_n40C_1v95
   PASS flat_timing: rae_top in shift at ss_100C_1v60
   FAIL flat_timing: hold slack -0.029 ns (TNS -0.067 ns) in shift at tt_025C_1v80
   FAIL flat_timing: hold slack -0.035 ns (TNS -0.113 ns) in shift at ff_n40C_1v95
   FAIL idle_power: idle power is 22.06% of full load, above 15%
   PASS clock_tree: rae_top at ss, tt and ff, every partition's port registers within 0.8 ns of the top registers facing them
   PASS ir_sum: worst VSS at 0.3086% of 1.80 V across rae_corr and rae_top, within 3.0%

Flat setup is the top's own path. The flat hold misses are T18's, from the
partition's dump outputs into the SPRT updaters' port registers
(``u_corr2/u_dump/dmp_i[3]`` to ``u_sprt2.dump_i[3]``), which the top's
own sign-off passes on the partition's Liberty view. T18b's closure rounds
repaired hold in that view; the closure's hold view now times the
partition's arcs 3 points faster than the 5% early derate (commit
501111f, after T18b), which moves that arc by 48 ps at ff. Idle power is
9.788 mW against 44.363 mW (T18: 22.04%); 9.126 mW of the idle figure is
the clock network. Each planted fault was caught: the cut clock
parasitics (421 nets), the late partition clock (u_corr3, 11.3 ns at ss)
and the planted drop (3.39% across both levels).

8. Run T19
==========

``make rae_top`` at commit c6cd82e rebuilt the top from its clock tree
with the tree step of commit e557654 (no tap on a pad buffer's net), in
the main build folder, beside T18b's rounds. Its global route overflowed
by 182 (T18: 90) and repaired to +0.25 ns setup on its own estimate; its
detailed route ended with no violation (T18: 2). The first closure round
started with the closure of commit e98d5e3 and read:

.. code-block:: text

   [INFO FLW-0980] routed rae_top before closure: func setup -1.108 ns (TNS -18.29), hold -0.080 ns (TNS -1.19), extracted
   [INFO FLW-0984] port-register clocks: 339 port registers from 7.052 to 9.700 ns, mean of all registers 7.864 ns, 147 outside +/-0.40 ns
   [INFO FLW-0980] nets whose guides cross a partition: _02394_, clknet_1_1__leaf_u_sample_sync.sample_clk
   [INFO FLW-0980] antenna repair: 694 nets over the rule, 2488 diodes

It then put an antenna buffer on every one of the 694 nets, beside the
diodes; that round was stopped, the buffers were limited to met5 misses
and nets whose earlier diodes had not served (commit c576fbc), and the
round was started again, where it put 124. That round then stopped in
its legalization check:

.. code-block:: text

   [INFO FLW-0980] antenna buffers: 124
   [INFO FLW-0985] port-register clocks: 14 late registers on 5 new branches, 0 without an earlier net within 700 um, 33 clock buffers on 19 early leaf nets
   [INFO FLW-0980] slew buffers: 9
   [INFO RSZ-0032] Inserted 107 hold buffers.
   [INFO FLW-0980] cells new or resized: 2843
   [WARNING DPL-0011] Padding check failed (1).
    u_wmap1.u_macro_65
   [ERROR DPL-0033] detailed placement checks failed.

``u_wmap1.u_macro_65`` is a tie cell (conb_1) at an SRAM input, which
carries the padding that the kit's npc.2 rule calls for. The closure locks
every unchanged cell while it legalizes the change, and the legalizer keeps
the padding of movable cells only, so a new cell was put beside it. Tie
cells now stay movable (commit f4607a8), and T19's closure was started
again from its routed database. It had not finished its first round when
this record was written, so T19 has no figures here.

9. State and next steps
=======================

T18b is the best top so far: its recorded sign-off run is OPEN on three
items only (setup -0.099 ns on 7 endpoints, clock-pin slew at tt on 24
pins, 5 antenna nets), and E6 carries the change onto it with the frozen
check, routing, LVS and DRC passing. T18b is not rebuilt by ``make``: the
next top is T19, whose closure takes in every step above. Next:

* finish T19's three rounds and judge it by a whole sign-off run; the
  first round's figures before repair (setup -1.108 ns, 147 port registers
  off the mean, 694 antenna nets) are further from closure than T18's
  were, so T19 may need the rounds that T18b had;
* setup: the lane scheduler's clock-gate enable (``u_sched.u_gate``)
  gets 9.3 ns, since the gate is clocked 4 ns before the registers behind
  it, and ``sel_lane[1]`` launches 1.3 ns after the load-phase registers
  capture. Neither is a path that the timing repair can shorten; they
  call for moving the gate's clock later or the launch earlier in the
  tree;
* clock-pin slew at tt: 24 pins at up to 203 ps, which the clock step's
  weak-driver rule (delay at ss) does not see; a rule on slew at the
  sinks is wanted;
* antennas: each round's own buffers and hold cells leave a few nets over
  the rule (4 after round 4, 5 after round 5), so the last round needs
  the antenna check to come after its own route, or one more round;
* the engineering change: repair hold on its routed and extracted
  parasitics (its script read -0.485 ns on its global routes and left
  it), and keep the frozen nets it loads within their slew limit;
* the flat hold miss from the partition's dump outputs: the closure's hold
  view now derates the partition's arcs (commit 501111f); T19 is its
  first run.

7. Run E6: the engineering change on T18b
=========================================

``make eco`` with the change of commit 278d398 ran on T18b's finished top
in the worktree of T18b's rounds (``ECO_THREADS`` 6), and ``make
eco-frozen-list`` wrote the frozen exceptions from its report (146
removed dead gates, commit 8a9ad5d). The script's own lines:

.. code-block:: text

   [INFO FLW-0970] registers changed: 37, registers added: 10, clock gates changed: 1
   [INFO FLW-0970] dead gates removed: 146
   [INFO FLW-0970] frozen nets buffered for their new loads: 62
   [INFO FLW-0970] new cells: 601, 5706.7 um2
   [INFO FLW-0970] repaired change, setup WNS 0.680 ns (global routes)
   [INFO FLW-0970] hold buffers added: 17
   [INFO FLW-0970] routed globally: setup WNS 0.680 ns, hold WNS -0.485 ns
   violations by iteration: 8284 3093 2653 838 582 326 244 107 104 100 79 79 10 10 2 2 1 1 1 1 1 1 0
   [INFO FLW-0970] round 1: changed nets over the antenna ratio: 24
   [INFO FLW-0970] round 2: changed nets over the antenna ratio: 1 _22808_
   [INFO FLW-0970] antenna diodes added: 26

Its router reached no violation in its 23rd iteration, but from the 10th
on each iteration took 7 to 8.5 minutes on one busy tile (cpu time equal
to elapsed time), so the change took about 2 h 15 min in all. Its whole
sign-off run (``signoff run signoff/rae_top_eco.toml -j 7 --record``)
started from pending rows written before its figures were known, for the
frozen top's own slack, clock and antenna items:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 523 s
           fail slew/func/ss_100C_1v60: 6 pins over; worst u_sprt3.buffer_count[1]$_DFF_PN0_/D 1.558 ns (at most 1.5), _30051_/Y 1.554 ns (at most 1.497)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst _30051_/Y 144.8 fF (at most 138.3)
   OPEN  slack        40 of 45 items passed, 543 s
           fail setup/func/ss_100C_1v60: -0.11871 ns (at least 0), u_sched.lane_active[23]$_DFFE_PN0P_/Q to u_sched.u_gate.u_icg/GATE; 10 of 17921 endpoints miss, by 0.3073 ns in all
           fail hold/func/tt_025C_1v80: -0.015703 ns (at least 0), u_sprt3.truncated$_DFF_PN0_/Q to u_regs.sticky[4]$_DFF_PN0_/D; 1 of 17912 endpoints miss, by 0.0157 ns in all
           fail hold/func/ff_n40C_1v95: -0.079723 ns (at least 0), u_sprt3.truncated$_DFF_PN0_/Q to u_regs.sticky[4]$_DFF_PN0_/D; 1 of 17912 endpoints miss, by 0.07972 ns in all
   OPEN  antenna      0 of 1 items passed, 626 s
           fail nets: 14 nets break an antenna rule: _04278_ on met3 at u_sprt3.buffer[74]$_DFFE_PP_/D (ratio 900.78, at most 400.00), net4852 on met3 at _51394_/A (ratio 544.38, at most 400.00), _22808_ on met3 at _55080_/B1 (ratio 504.03, at most 400.00) and 11 more
   PASS  frozen       6 of 6 items passed, 640 s
   OPEN  clocks       14 of 16 items passed, 887 s
           fail slew/func/tt_025C_1v80: 201.92 ps (at most 150), u_regs.reg_rdata[3]$_DFFE_PN0P_/CLK; 24 of 8658 pins over
   PASS  routing      6 of 6 items passed, 1108 s
   PASS  ir           2 of 2 items passed, 1344 s
   PASS  lvs          12 of 12 items passed, 2100 s
   PASS  drc          3 of 3 items passed, 3112 s
   SIGNOFF FAIL rae_top_eco (not signed off): 26 passed; failed: electrical; open: antenna, slack, clocks; not applicable: lock, rebuilt, faults, record

The verdict is FAIL because the electrical item had no pending row when
the run started; its figures are recorded in ``runs/signoff.csv``
(``rae_top_eco``) and the pending list now holds a row for each open
item. The frozen check passes, and so do DRC, routing and LVS, where E5 left
13 shorts and a via4 spacing error. Against T18b's own run:

* setup: the frozen top's worst path is 20 ps worse (-0.119 against
  -0.099 ns) and 10 endpoints miss against 7;
* hold: the change's own path from ``u_sprt3.truncated`` to
  ``u_regs.sticky[4]`` misses by 80 ps at ff. The script repairs hold on
  placement parasitics, which read -0.020 ns before its 17 buffers, and
  its own global-route estimate after them read -0.485 ns, which nothing
  repaired;
* slew and capacitance: 6 pins 0.05 to 0.06 ns over the slew limit at ss,
  on the net of the frozen ``_30051_`` (whose load the change's new pins
  raised to 144.8 fF against 138.3) and on the change's ``eco__54618_``;
* antenna: 14 nets, T18b's 5 (``net3491``, ``reg_wdata[28]``,
  ``net3378``, ``net1913``, ``net1463``), the change's ``_22808_``, and 8
  frozen nets that the change routed again (``core_rst_n`` at
  ``u_corr2/rst_n`` among them).
