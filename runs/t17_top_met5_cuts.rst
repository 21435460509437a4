.. ============================================================================
.. t17_top_met5_cuts.rst -- run T17 of the top
.. ============================================================================

=================================================================
Run T17: the top with met5 strap segments cut at the SRAM pin rows
=================================================================

1. Inputs
=========

T17 builds the top from commit e66bbe4 on partition C9's views, from the
synthesized netlist of T16 (the synthesis inputs are unchanged, so the
stage kept it), at eight threads. Run T16 showed that the met5 offset chosen clear of
the SRAM pin rows (19.40 um) moved the placement, whose global route then
overflowed 524, and that the old offset of 27.20 um repeats T15's
placement exactly. T17 therefore keeps T15's grid and placement and clears
the pin rows after placement instead:

* ``flow/rae_top/floorplan.mk`` sets the offset to 27.20 um explicitly
  (``RAE_MET5_OFFSET``; the floorplan log reads FLW-0906);
* ``flow/rae_top/pre_global_route.tcl`` takes out, before the global
  route, each met5 strap segment whose edge lies nearer an SRAM pin row
  than 1.8 um, over the row's span and 1.8 um beyond. A via4 onto a
  1.06 um met4 pin row takes a met5 pad of 1.42 um (0.8 um cut, 0.31 um
  enclosure), 0.18 um wider than the row on each side, and the pad keeps
  the met5 spacing of 1.6 um from a strap: 0.18 + 1.6 = 1.78 um. Vias to
  met5 inside a cut go with it. The rest of each strap stays joined to the
  grid through its other met4 crossings and is fed at both of its ends on
  the die edge, so the sign-off feed points (``signoff/rae_top.toml``,
  section Power, generated again from T17's floorplan) are T15c's.

The global route log reads the five cuts, at the south pin rows of
banks 1 to 3 and of both window maps:

.. code-block:: text

   [INFO FLW-0909] met5 VDD strap y 705.60 to 708.80 cut from x 1187.11 to 1727.61 at u_bank2.u_macro south pin row
   [INFO FLW-0909] met5 VSS strap y 1222.40 to 1225.60 cut from x 1187.11 to 1727.61 at u_bank1.u_macro south pin row
   [INFO FLW-0909] met5 VSS strap y 515.20 to 518.40 cut from x 223.87 to 565.81 at u_wmap0.u_macro south pin row
   [INFO FLW-0909] met5 VSS strap y 515.20 to 518.40 cut from x 2347.23 to 2689.17 at u_wmap1.u_macro south pin row
   [INFO FLW-0909] met5 VSS strap y 188.80 to 192.00 cut from x 1187.11 to 1727.61 at u_bank3.u_macro south pin row
   [INFO FLW-0910] met5 cuts: 5 strap segments taken out near 12 SRAM pin rows

With 27.20 um a strap overlapped the pin rows of bank 3 and of both window
maps, and lay 0.59 um from bank 2's and 1.27 um from bank 1's; bank 0's
(1.95 um) and every north row stay as drawn.

2. Placement, clock tree and global route
=========================================

The placement and the clock tree repeat T15's and T16b's: the clock tree
step reads the port registers from 5.98 to 7.75 ns and adds 10 clock
buffers. The global route, with 5 strap segments fewer on met5, ends at 86
overflow against T15's 166:

.. code-block:: text

   Total          2346251        707843           30.17%             6 /  5 / 437
   [INFO FLW-0987] global route overflow 86: the flow's repairs and the antenna jumpers follow

The flow's repairs after the global route (design repair, then
``repair_timing`` with 0.05 ns of setup and hold margin, 858 s) and the
antenna jumpers followed:

.. code-block:: text

   [INFO GRT-0302] Inserted 1346 jumpers for 1144 nets.
   [INFO ANT-0002] Found 577 net violations.
   worst slack max 0.23
   worst slack min 0.02

The stage took 83 minutes, from 18:50 to 20:13 of the machine's clock,
beside CI run F14 for its first 45 minutes.

3. Detailed route
=================

The route stage started from T17's global route with the flow's repairs
and 1,346 jumpers, at eight threads, beside the engineering change's
synthesis of its patched RTL (four threads) for its first 40 minutes. The
router's violations after each iteration:

.. code-block:: text

   45712 18509 17037 3268 853 335 214 133 121 110 95 86 85 85 61 61 50 119
   82 79 79 46 46 46 46 55 55 49 49 48 42 42 21 33 33 17 17 17 17 17 17 17
   17 12 12 12 12 12 12 12 12 12 12 12 12 (to the 64th iteration)

It took 110 minutes (T15's: 40 minutes to 10 violations). After its 10th
iteration 75 of the 95 violations lay at y = 1,100 to 1,250 um: via stacks
of four nets dropped from met5 through bank 2's met2 to met4 obstructions
at y = 1,113 to 1,117 um, under the VSS strap at y = 1,113.6 to 1,116.8 um, whose
north edge lies 9.1 um inside the bank's north edge (y = 1,125.93 um), and a net over partition
``u_corr2`` at x = 410 to 450 um. The route ended with 12 met5 shorts,
each between a signal net and a strap:

.. code-block:: text

   y 1113.6, VSS strap over bank 2 (not cut)     clknet_1_0_0_u_sched.gclk, net2148, net432,
                                                 u_sprt2.u_stored_plus_delta.left[11]
   y 1140.8 to 1195.2, straps over u_corr2       _04051_ (3 shorts)
   y 1222.4, VSS strap cut at bank 1's row       net1352 (x 1302.4)
   y 705.6, VDD strap cut at bank 2's row        net4760, net4468 (2), net938 (x 1252.7 to 1600.7)

so no short lies at an SRAM pin row, where T15c's lay, but six of the
twelve lie on the span of a cut strap: the router reports a met5 short
with VDD or VSS of the strap's full height (3.2 um) and 1.6 um wide, where
the database holds no met5 of that net after the cut. The met4 straps
that ended in the removed via4 still reach up to the cut strap's span
(y = 706.79 and 708.80 um under bank 2), as stubs without a via. The
cause of these six reports was not found in this session: either the
router still sees the removed segment, or a via4 of the signal net lands
on such a stub. The flow reported before closure:

.. code-block:: text

   [INFO FLW-0991] routed top before closure: func setup -0.582 ns, hold 0.051 ns (estimated)
   [INFO ANT-0002] Found 685 net violations.

4. Closure stage
================

The closure stage (``flow/common/closure.tcl``) read the routed top on
parasitics extracted per corner in sessions of their own, and its first
step since commit 27c33ac, a design repair on those parasitics, ran for
the first time:

.. code-block:: text

   [INFO FLW-0980] routed rae_top before closure: func setup -1.780 ns (TNS -191.20), hold -0.522 ns (TNS -1.01), extracted
   [INFO FLW-0984] port-register clocks: 339 port registers from 7.067 to 9.373 ns, mean of all registers 7.658 ns, 57 outside +/-0.40 ns
   [INFO FLW-0985] port-register clocks: 29 late registers on 9 new branches, 0 without an earlier net within 700 um, 14 clock buffers on 9 early leaf nets
   [INFO RSZ-0034] Found 60 slew violations.
   [INFO RSZ-0036] Found 5 capacitance violations.
   [INFO RSZ-0039] Resized 25 instances.
       final |       0 |     123 |        1 |      7 |    38 |    +0.0% |   -0.767 |       -6.9 |       -7.2 |     19 | u_corr1/rst_n
   [INFO RSZ-0032] Inserted 70 hold buffers.
   [INFO FLW-0980] cells new or resized: 213
   [INFO FLW-0980] nets routed again: 3463
   [WARNING FLW-0999] closure route stopped (DRT-1231) at u_builder.g_map\[0\].g_sat\[5\].doppler\[21\]$_DFF_PN0_/RESET_B: 105 nets at those cells routed again (round 1)

The extracted figures before the closure (-1.780 ns setup, -0.522 ns
hold) are worse than the route stage's global-route estimate (-0.582 ns,
+0.051 ns). The setup repair on extracted parasitics ended at -0.767 ns
on the reset input of partition ``u_corr1``, and its log warned 1,000
times that it could not buffer a net (RSZ-0075, among others on
``wire434``, ``_27982_`` and ``wire4477``). Between the setup and the hold repair the log reads EST-0027 (no
estimated parasitics, wire-load models used). The other nets keep their
extracted parasitics, so the warning likely covers the nets that the setup
repair changed, but which nets were timed on wire-load models, and so how
far the hold repair's +0.050 ns can be trusted, was not traced. The design repair resized 25 cells and inserted
no buffer.

The closure's router, after the pin-access round, read these violations
after each iteration (to the 46th at 23:23 of the machine's clock):

.. code-block:: text

   17380 3791 2750 478 199 68 64 59 57 57 39 39 23 23 21 21 20 45 41 41 39
   39 24 24 24 50 50 40 40 39 39 39 26 46 46 25 25 25 25 25 25 28 25 25 25 25
   19 19 19 30 25 25 25 19 19 19 23 22 22 19 19 (61 iterations)

Its 62nd iteration had run for 17 minutes at 17 violations when this
record was last written (00:29 of the machine's clock, the closure in its
2 h 26 min). The iterations from the 40th on each took 1 to 17 minutes
and left 17 to 30 violations.

5. State and next steps
=======================

T17 has no finished top and no sign-off run: its closure stage had not
ended when the session's time ran out, and the figures above are the
stage's own. What T17 showed and calls for:

* The cuts took the met5 straps off the SRAM pin rows without moving the
  placement, and the global route's overflow fell from 166 to 86. No
  router violation of T17 lies at an SRAM pin row.
* The route stage's 12 met5 shorts against straps are not at pin rows,
  and six of them lie on the span of a cut strap, where no met5 of the
  supply remains in the database. The met4 stubs left under each cut (up
  to y = 708.80 um under bank 2) and the router's own view of the supply
  there are to be read before the next route; trimming the met4 straps
  back to their last via4 with the cut is the first candidate.
* The closure router spends over an hour on some 20 violations, as T15's
  closures did. The route stage's own residue (12) goes into it, so the
  shorts above are to be cleared in the route stage first.
* The closure's EST-0027 warning before its hold repair is to be traced.
* Next: finish T17 from its closure database when the stage ends, run the
  whole sign-off with ``--record``, the own checks on its output, and the
  engineering change (whose patched synthesis and cones, ``make
  eco-cones``, ran beside T17's route).

6. Run T17c: the closure capped and the top judged
==================================================

T17's closure was run again on its saved route with the router capped at
24 iterations (commit dbccacf), since its first closure had reached 20
violations in its 16th iteration and then moved between 17 and 30 for
another 1 h 40 min. The stage repeated the first closure's repairs to the
cell (213 cells new or resized, 3,463 nets routed again), and its router
ended after 24 iterations at 24 violations (22 shorts, 2 spacing), about
an hour after the stage began. The flow finished the top, and the whole
sign-off run was recorded (``--record``, ``runs/signoff.csv``):

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
           fail nets: 690 nets break an antenna rule: _00168_ on met3 at u_regs.reject_delta[10]$_DFF_PN0_/D (ratio 483.17, at most 400.00)
   OPEN  slack        42 of 45 items passed
           fail setup/func/ss_100C_1v60: -0.96104 ns, u_sched.part_gen[3]$_DFFE_PN0P_/Q to u_sched.sel_own[4]$_DFFE_PN0P_/D; 53 of 17910 endpoints miss, by 12.6 ns in all
           fail hold/func/tt_025C_1v80: -0.004711 ns, u_sprt3.mag_tap[2]$_DFF_P_/Q to u_bank3.u_macro/addr1[2]; 1 of 17902 endpoints miss
   OPEN  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 259.51 ps (at most 150), u_result.queue_map_count[8]$_DFFE_PN0P_/CLK; 42 of 8648 pins over
   OPEN  routing      4 of 8 items passed
           fail shorts: 14 shorts: VSS to _04051_ on met4 at 424.580 1140.700 um, VDD to _04051_ on met5 at 424.580 1141.150 um, VDD to net3250 on met5 at 1186.785 707.200 um, ...
   OPEN  lvs          11 of 12 items passed
   PASS  drc          3 of 3 items passed, 3583 s
   PASS  ir           2 of 2 items passed
   FAIL  levels       1 of 2 items passed
           fail pending/*: nothing fails under the pending row rae_top:levels: remove the row
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row rae_top:record: remove the row
   SIGNOFF FAIL rae_top (not signed off): 24 passed; failed: levels, record; open: routing, antenna, lvs, slack, clocks, electrical

The two failures are pending rows that nothing failed under any longer:
the partition levels and the record now pass. The rows were removed, and
``signoff run --only lock,levels`` then passed; the whole run was not
repeated, so its recorded verdict stays FAIL. The figures against T15c,
the last top judged whole:

==============================  ==================  ==================
Item                            T15c                T17c
==============================  ==================  ==================
Setup, func, ss                 -2.148 ns, 70       -0.961 ns, 53
Setup TNS                       -79.42 ns           -12.6 ns
Hold                            -0.0014 ns (ff)     -0.0047 ns (tt)
Clock-pin slew, tt              243 ps, 45 pins     260 ps, 42 pins
Router shorts                   10                  14
DRC                             not read            pass
LVS                             not read            1 short
Antenna nets                    710                 690
Slew pins over, ss              85                  53
==============================  ==================  ==================

``runs/t17c_top_routed.png`` is the finished top, drawn by
``flow/common/picture.tcl`` with the partitions green, the banks yellow,
the window maps teal, the SPRT updaters orange, the lane scheduler pink,
the builder light green and the result queue brown.

7. Causes found on T17c, and run T18
====================================

The six shorts on the spans of cut straps lie under the grid's pin
shapes. ``define_pdn_grid -pins met5`` draws a pin over each whole strap,
and the cut took the strap's wire but left its pin (a probe of T17's
database read ``VSS met5 0.0 1222.4 2899.38 1225.6`` over bank 1's cut),
which the router reads as supply metal. The cut now takes the pin shape
with the strap (commit e1bfebb). The four shorts over bank 2's north edge
are met5 jogs, against the layer's direction, from tracks over the bank
up to the pin row across the VSS strap 8.1 um inside it, since met5 is the
only routing layer over a bank. Straps within 10 um of a pin row are now
cut over the row's span and 10 um either side, twelve segments in all.
The three shorts of ``_04051_`` lie along u_corr2's pin edge, where the
net runs north on met5 and met4 over the partition's supply; no change
is made for them yet.

The slew misses are of two kinds. ``net4757`` is a buf_16 driving nine
sinks over 1,245 um, which the closure's design repair did not buffer
(RSZ-0075). The clock misses are on weak drivers: clkbuf_2 pad and skew
buffers driving up to ten registers, a clkbuf_8 branch buffer 681 um from
its registers, and pad buffers whose nets a later balance pass of the tree
step took as taps for sinks up to 1,100 um away (clkpad_284 to clkfar_780,
3.78 ns at ss). The tree step no longer takes a pad's net as a tap (commit
e557654, for the next run from the tree). The closure now sizes each clock
driver smaller than clkbuf_16 whose sinks see over 0.22 ns at ss to
clkbuf_16, and splits clkbuf_16 nets whose sinks see over 1.0 ns (commit
17b9640). On T17c's sign-off parasitics that step sized 31 drivers and
split 4 nets, and moved 30 port registers out of the 0.4 ns window, which
the closure's port-register step then takes back.

The closure also adds antenna diodes, with every placed cell locked. On
T17's routed top ``repair_antennas`` put 2,405 diodes on its 685 nets in
76 s and moved no other cell. Section 8 records a trial of their route.

Run T18 is T17's placement and tree with the pin-shape cut and the 10 um
cuts from its global route on (commit e1bfebb), and the closure files of
commit 17b9640. Its global route overflowed 90 (T17: 86), left 602
antenna nets after its jumpers, and read +0.19 ns setup and -0.11 ns hold
on placement parasitics.

8. Trial of the antenna diodes' route
=====================================

A trial session on T17's routed database (``5_3_fillcell.odb``) took the
fillers out, put the diodes in as above, and ran the closure's own route
loop on the routed wires, capped at 10 iterations, on 4 threads beside
runs T17c's sign-off and T18's global route:

.. code-block:: text

   [INFO FLW-0980] antenna repair: 685 nets over the rule, 2405 diodes
   [WARNING FLW-0999] closure route stopped (DRT-1231) at u_builder.g_map\[0\].g_sat\[5\].doppler\[21\]$_DFF_PN0_/RESET_B: 108 nets at those cells routed again (round 1)
   antenna pass took 5508 s
   [INFO ANT-0002] Found 123 net violations.

The router's count per iteration was 16430, 2567, 1947, then 171, 129,
82, 81, 81 and 60 after the tenth. The diodes took the nets over the
rule from 685 to 123; the rest are nets whose new wires broke the rule
again or that carried diodes before (GRT-0243). A second route after the
closure's own would add about an hour to the stage, so the closure of
commit 17b9640 was changed before T18 reached it: the diodes go in after
the incremental global route starts, before the timing repair, and their
nets are routed with the change in the stage's one route. A trial of that
order on T17's database put the same 2,405 diodes in 45 s, and every
diode lay inside a guide of its net after the incremental global route.
The diodes' neighbours are not routed again, unlike those of the timing
repair's cells.

