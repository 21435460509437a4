.. ============================================================================
.. t23_v14_rebuild.rst -- RTL V14, partition C12 and run T23, the top rebuilt
.. ============================================================================

=================================================================
RTL V14, partition C12 and run T23: the top rebuilt on a new machine
=================================================================

The machine of runs T21 and T22 was replaced, and with it their build
folders. This record covers the change to RTL V14, the partition rebuilt
by ``make`` (run C12), the function runs on V14 and the top rebuilt by
``make rae_top`` (run T23).

1. RTL V14: the carrier word's sum
==================================

Run T21's sign-off missed setup at -0.116 ns on paths from
``u_sched.u_prefetch.prod_high`` and ``prod_low`` into ``drift_w``. Timed
on the top's synthesized netlist at ss with ideal clocks and no wire
(``sta``), the sum ``prod_high + prod_low``, written as a plus, was a ripple
of ``maj3`` cells:

.. code-block:: text

   u_sched.u_prefetch.prod_high[12]$_DFF_P_/Q   0.549
   _28643_/X (maj3_2) ... _28656_/X (maj3_2)    3.737 ... 10.152
   u_sched.u_prefetch.drift_w[14]$_DFF_P_/D    10.725   data arrival time

Commit e4662e5 gives ``rae_prefix_add`` a ``WIDTH`` parameter (26 by
default, as the SPRT updaters use it) and makes the carrier word the upper
24 bits of its 42-bit sum. The same measure on the new netlist reads
3.708 ns, worst ``prod_high[14]`` into ``drift_w[16]``. The top's synthesis
gives 48,110 cells against 47,908.

``scripts/rtl_equiv.sh`` (Yosys ``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``, registers matched by name) proves the prefetch of commit
d187503 (V13) and of e4662e5 equal (1,516 equivalence cells proven), and
the SPRT updater likewise (4,997). With the adder's ``right`` input
planted as ``prod_high``, the check fails on 20 bits of ``carrier_word``.
A planted carry-in of 1 was proved equal, which it is: bit 0 of the sum
is ``prod_low[0]``, always 0, so the carry never propagates.

2. Partition C12
================

``make rae_corr-views NUM_CORES=8`` at commit e4662e5 in an empty build
folder took 25 minutes, and ``signoff run signoff/rae_corr.toml -j 3
--record`` 9 minutes: SIGNOFF PASS, 28 checks. The 13 figures that the
report and ``runs/signoff.csv`` share are equal to C11's to the digits
that the file records.

3. Function runs F35 and F36 on V14
===================================

``signoff run signoff/rae_top.toml --only
lock,design,bench,coverage,mutants`` at commit e4662e5 (run F35, 8
minutes): the eight bench runs pass, ``drift`` among them, with 192
decisions an epoch and a reload of 60 cycles in the workload; 98.73% of
lines and 97.5% of branches; mutants 26/30 and 18/20, with the survivors
1, 18, 26, 31, 94 and 106 of V13. The bench's runs took 56 s in all,
against the specification's 40 s. CI in a fresh clone with an empty HOME
(run F36) passed in 16 minutes beside C12.

4. The clock gate step, on placement estimates
==============================================

Commit e4662e5 lets the closure's port-register step move a clock gate's
CLK input where the gate's port registers are late as a group
(``flow/rae_top/closure_clocks.tcl``). The step was run once outside the
flow, on a copy of T23's ``4_cts.odb`` with placement estimates (4
threads, half a minute), to see it act; the closure runs it on extracted
parasitics:

.. code-block:: text

   [INFO FLW-0984] port-register clocks: 338 port registers from 6.304 to 7.141 ns, mean of all registers 6.608 ns, 32 outside +/-0.40 ns
   [INFO FLW-1002] u_regs.u_port_gate.u_icg: clock input moved 0.359 ns earlier for its 33 port registers (6.793 to 7.141 ns, mean 6.608 ns)
   [INFO FLW-1002] u_sample_sync.u_sample_gate.u_icg: clock input moved 0.468 ns earlier for its 1 port registers (7.075 to 7.075 ns, mean 6.608 ns)
   [INFO FLW-1003] clock gates moved for their port registers: 2, 0 without an earlier net
   [INFO FLW-0985] port-register clocks: 9 late registers on 3 new branches, 0 without an earlier net within 700 um, 0 clock buffers on 0 early leaf nets
   [INFO FLW-0984] port-register clocks: 338 port registers from 6.292 to 6.920 ns, mean of all registers 6.605 ns, 0 outside +/-0.40 ns

On these estimates the result queue's control gate was not late (its
registers at 6.66 ns against a mean of 6.61 ns); on T21's routed top it
was.

5. Run T23: ``make rae_top``
============================

``make rae_top NUM_CORES=8`` at commit e4662e5 on C12's views, started
once the partition's views were written. Synthesis (2 minutes), floorplan,
placement (10 minutes) and the clock tree (4 minutes) ran as before; the
tree step's repair ended at setup -1.57 ns and hold -0.01 ns on placement
estimates.

Global route (14 minutes) ended with an overflow of 900 by the flow's
count (1,246 in the router's table, 6.51 m of wire, against T21's 9 and
6.01 m), above the 500 at which the top's hook runs the flow's repairs
on the global routes, so they were left to after detailed routing. The
stage's report read setup -5.40 ns (the core reset tree into
``u_sched.ld_run[3]``) and hold -3.21 ns (``u_sprt2.bank_rd_en`` into bank
2's ``cs1``) on the global routes, unrepaired.

The overflow lies in a band at y 1,050 to 1,200 um from x 350 to 1,400
um, between the west middle partition and the west window map, and under
the lowest bank (x 1,250 to 1,750 um): 448 of the band's 519 entries are
vertical, on met2 and met4, and the nets that cross y = 1,150 um there
are the second SPRT updater's own, the flow's long-wire buffers
(``wire*``, ``load_slew*``) and the scan-enable and reset trees. The
routability-driven placement ended without reaching its target
(GPL-0089). The synthesized netlist differs from T22's only in the
prefetch's adder, so the placement moved that far on a change of about
200 cells.

The flow's detailed route read 42,916 violations after its first
iteration, 1,719 after its fifth, 1,068 after its eleventh and 926 after
its sixteenth, 55 minutes in, each iteration by then taking about ten
minutes; at its tenth, 500 of 1,068 lay on met5 and 260 in one 100 um
square at the west end of bank 2's north pin row (x 1,200 to 1,300 um, y
1,000 to 1,100 um). Runs T16 (overflow 524) and T20a (701) had stood at
263 and 622 violations after 13 and 14 iterations, where T21 (9) came to
none. The route was stopped there, and T23 has no routed top.

6. The same stages on RTL V13, for comparison
=============================================

To tell a cause in the layout from one in this machine, ``make
rae_top-grt`` was run at commit 54f6795 (RTL V13, the commit of run T22)
in a checkout and build folder of their own, on C12's views (8 threads,
beside T23). Its global route ended at an overflow of 9 by the flow's
count (514 in the router's table), T21's and T22's figures, so the
machine repeats them, and the overflow of T23 came with the V14 netlist
alone: its placement moved the band into the channel mouth. The run was
stopped in its repairs after global route.

The updaters' registers pile up alike on V13: 285 of the third updater's
717 registers lie between y 1,150 and 1,175 um after its global
placement, and 179 between 650 and 675 um. Run T21 routed with those
lines in place; they are a weakness of the fold that V14's placement
exposed.

7. Run T24: the updaters fitted into their strips
=================================================

Commit 98b37f5 maps each updater's register extent onto its strip
(``flow/rae_top/sprt_fold.tcl``), and ``make rae_top NUM_CORES=8`` at that
commit ran from placement on T23's synthesis and floorplan:

.. code-block:: text

   [INFO FLW-0944] sprt fold: u_sprt0 holds 717 registers, 343 reflected, extent scaled by 0.63 in x and 0.32 in y
   [INFO FLW-0944] sprt fold: u_sprt1 holds 717 registers, 42 reflected, extent scaled by 0.54 in x and 0.34 in y
   [INFO FLW-0944] sprt fold: u_sprt2 holds 717 registers, 375 reflected, extent scaled by 0.96 in x and 0.49 in y
   [INFO FLW-0944] sprt fold: u_sprt3 holds 719 registers, 22 reflected, extent scaled by 0.95 in x and 0.34 in y

The third updater's registers now spread from y 650 to 1,175 um with
no 25 um bin above 96. The tree step's repair ended at setup -1.27 ns
(TNS -437 ns) and hold +0.03 ns on placement estimates. Global route
ended at an overflow of 2 by the flow's count (248 in the router's
table) on 6.98 m of wire, so the flow's repairs ran on the global routes.

The tree step's repair on T24's placement failed setup on 1,000 or so
endpoints, all in the lane scheduler (``load_phase``, ``ld_data``,
``load_bin``, ``lane_slot`` and the prefetch, -0.9 to -1.27 ns on placement
estimates). Its global route had 0.5 m more wire than T23's. The mapping
compresses each updater's whole extent (to a third in y), which moved the
other units with it: the builder's median moved 550 um west.

8. The fold instead of the fit, a trial
=======================================

A register beyond an edge of its strip can instead be mirrored about that
edge, keeping its distance from it: placed so in a trial (the checkout of
98b37f5 with that change, 8 threads, beside T24), the same floorplan gave
a tree step at setup -1.31 ns (TNS -262 ns), and a global route that came
to no overflow in its 20th congestion iteration, on 6.46 m of wire.

That trial's hook then read a congestion report of 900 left in its build
folder by an earlier run, since the router writes none when no overflow is
left, and skipped the flow's repairs. Commit abe4cea removes
the report before each route and counts a route without one as 0 only
where the router's own table shows none. T24 was stopped in its repairs
after global route, and the fold was taken.

9. Run T25: ``make rae_top`` with the fold
==========================================

``make rae_top NUM_CORES=8`` at commit abe4cea, from placement on T23's
synthesis and floorplan (started 01:47 by the machine's clock). Its
placement and tree repeat the trial's (setup -1.31 ns, TNS -262 ns, hold
+0.04 ns on placement estimates), and its global route came to no
overflow on 6.46 m of wire, the trial's figures, so the flow's repairs ran
on the global routes:

.. code-block:: text

   Total          2345494        762173           32.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6459814 um
   [INFO FLW-0987] global route overflow 0: the flow's repairs and the antenna jumpers follow

The flow's repairs on the global routes (37 minutes): repair_design
sized 2,432 cells and added 549 buffers; the setup repair went from
-3.289 ns (TNS -333 ns, 991 endpoints) to -1.556 ns (TNS -19.3 ns, 48
endpoints), the worst ``u_sched.u_prefetch.prod_low[25]``, and the hold
repair added 121 buffers and ended at +0.050 ns. The stage's report read
setup -1.69 ns (TNS -24.3 ns) and hold +0.05 ns.

On placement estimates of T25's global-route database, the endpoints
within 0.3 ns of failing were the lane scheduler's (``ld_data``,
``load_phase``, ``lane_slot`` and others, from -0.15 to +0.29 ns) and 19 in
the prefetch, the worst on ``prod_high`` (-1.361 ns from ``freq[6]``) and
``prod_low`` (-1.112 ns from ``freq[3]``), with ``drift_low`` at -0.006 ns.
Timed on the synthesized netlist at ss with ideal clocks and no wire, the
prefetch's sums had little to spare: ``prod_high`` 0.338 ns, ``prod_low``
1.102 ns, ``drift_low`` and ``drift_high`` (21 x 6 products) 0.748 and
0.899 ns, ``rate`` 2.429 ns. T25 was stopped at the start of its detailed
route.

10. RTL V15: the partial products
=================================

Commit 347c4e1 makes ``prod_high`` a 42-bit prefix adder and ``prod_low``
one after a level of full adders that takes its three terms to two. The
prefetch of V13 and of V15 are proved equal (1,516 equivalence cells);
with the carry vector shifted by 2 instead of 1 the check fails on 27
cells. The 21 x 6 products and ``rate`` are unchanged.

On V15's synthesized netlist, timed as in section 1, every path into the
prefetch's product, rate and drift registers has 3.3 ns or more to spare
(``prod_high`` 5.30, ``prod_low`` 4.38, ``drift_high`` 3.35 ns); ABC mapped
the unchanged 21 x 6 products faster as well. The synthesis gives 49,342
cells by the sign-off command's count, 42,591 of them logic cells against
its bound of 45,000 (``signoff run --only size``). The top bench passes
on V15 (run F38: eight runs, 98.73% of lines, 97.5% of branches, mutants
26/30 and 18/20 with the same six survivors).

11. Run T26: ``make rae_top`` on V15
====================================

``make rae_top NUM_CORES=8`` at commit 347c4e1 from synthesis on C12's
views, started at 02:28 by the machine's clock.
Its placement folded 338, 43, 385 and 25 updater registers across the
bank column; the tree step's repair met setup (+0.05 ns, TNS 0) and hold
(+0.04 ns) on placement estimates; global route came to no overflow on
5.87 m of wire (T21: 6.01 m), so the flow's repairs ran on the global
routes:

.. code-block:: text

   Total          2345696        683728           29.15%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5869547 um
   [INFO FLW-0987] global route overflow 0: the flow's repairs and the antenna jumpers follow

The flow's repairs on the global routes: repair_design sized 2,630 cells
and added 345 buffers; the setup repair went from -1.197 ns (TNS -32.3
ns, 205 endpoints, the worst ``u_sched.load_gen[11]``) to -0.075 ns (TNS
-0.3 ns, 36 endpoints, the worst ``u_sched.ld_data[61]``); the hold repair
added 69 buffers and ended at +0.050 ns.
The stage's report read setup -0.11 ns and hold +0.05 ns.

The flow's detailed route (27 minutes, 57 iterations) read 40,156
violations after its first iteration, 447 after its fifth, 36 after its
13th and none at its end; the routed top read setup -0.107 ns and hold
+0.050 ns on the flow's estimate. ``runs/t26_top_routed.png`` is that
routed and filled top (``5_3_fillcell.odb``), drawn by
``flow/common/picture.tcl``.

The first closure round (``5_4_closure``, started at 03:48) read the
extracted top at setup -1.572 ns (TNS -221.20 ns) and hold +0.011 ns:

.. code-block:: text

   [INFO FLW-0980] routed rae_top before closure: func setup -1.572 ns (TNS -221.20), hold 0.011 ns (TNS 0.00), extracted
   [INFO FLW-0984] port-register clocks: 337 port registers from 6.963 to 7.778 ns, mean of all registers 7.310 ns, 64 outside +/-0.40 ns
   [INFO FLW-0930] useful skew: u_sched.part_gen[3]$_DFFE_PN0P_ launches a -1.572 ns miss, but paths into it keep 3.658 ns: not moved
   [INFO FLW-0959] partition input u_corr0/rst_n misses setup by -0.087 ns on net net2547
   [INFO FLW-0980] antenna repair: 687 nets over the rule, 2892 diodes

The round's clock step moved one clock gate for its port registers, the
first use of commit e4662e5's step on a routed top:

.. code-block:: text

   [INFO FLW-1002] u_builder.u_word_gate.u_icg: clock input moved 0.461 ns earlier for its 64 port registers (7.764 to 7.778 ns, mean 7.310 ns)
   [INFO FLW-1003] clock gates moved for their port registers: 1, 0 without an earlier net
   [INFO FLW-0985] port-register clocks: 0 late registers on 1 new branches, 0 without an earlier net within 700 um, 0 clock buffers on 0 early leaf nets

The core reset into ``u_corr0/rst_n`` (14.879 ns) took a branch of 7
repeaters; 122 antenna buffers and 8 slew buffers were added; the setup
repair on extracted parasitics went from -1.572 ns (496 endpoints, the
worst ``u_sched.ld_data[183]``) to +0.047 ns by its own estimate, and the
hold repair, at ss, tt and ff, added 93 buffers (from -0.127 ns on
``u_result.u_queue.write_ptr[4]/SCD`` to +0.051 ns). 3,233 cells were
new or resized and 1,309 nets routed again, 551 of them on their input
guides. The round's route came to no violation in its 19th iteration
(14,439, 1,968, 1,335, 286, 99 ... 8, 0); its first antenna pass found
107 nets over the rule and its route came to none again, and its second
found 12.
Its route after the second pass came to none again (677, 84, 47, 0), and
the round read, on its own extraction:

.. code-block:: text

   [INFO FLW-0980] routed rae_top after closure: func setup -0.878 ns (TNS -69.75), hold 0.040 ns (TNS 0.00), extracted

The setup repair had judged its result at +0.047 ns; the extracted top
lands 0.9 ns below it, the widest such gap recorded (section 6 of
``t21_closure_signoff.rst`` names the cause: the repair judges its
changes on placement estimates where the global route of a net that it
touches misses pins). The second round (``5_5_closure``, clock step on,
started at 04:36) found every one of the 337 port registers within 0.40
ns of the mean at ss (6.958 to 7.683 ns, mean 7.327 ns), and the worst
miss launched by ``u_sched.part_gen[3]``:

.. code-block:: text

   [INFO FLW-0984] port-register clocks: 337 port registers from 6.958 to 7.683 ns, mean of all registers 7.327 ns, 0 outside +/-0.40 ns
   [INFO FLW-0930] useful skew: u_sched.part_gen[3]$_DFFE_PN0P_ launches a -0.878 ns miss, but paths into it keep 3.858 ns: not moved

In the second round the useful-skew step moved launch registers, after
which the result queue's 11 port registers behind its control gate stood
0.585 ns after the mean, and the clock step moved that gate, the cause of
T21's port-register skew:

.. code-block:: text

   [INFO FLW-1002] u_result.u_queue.u_control_gate.u_icg: clock input moved 0.585 ns earlier for its 11 port registers (7.912 to 7.912 ns, mean 7.327 ns)

60 cells were new or resized and 106 nets routed again; the route came to
no violation in its 7th iteration, its antenna pass found 2 nets and its
route after them none. The third round (``5_6_closure``, started at 05:08)
read the second's result:

.. code-block:: text

   [INFO FLW-0980] routed rae_top before closure: func setup -0.361 ns (TNS -9.07), hold 0.054 ns (TNS 0.00), extracted
   [INFO FLW-0984] port-register clocks: 337 port registers from 6.956 to 7.663 ns, mean of all registers 7.325 ns, 0 outside +/-0.40 ns

The third round (``CLOSURE_CLOCKS`` 0) made or resized 9 cells and routed
29 nets again; its setup repair judged its result at +0.027 ns, and its
own extraction after the route read:

.. code-block:: text

   [INFO FLW-0980] routed rae_top after closure: func setup -0.339 ns (TNS -7.04), hold 0.054 ns (TNS 0.00), extracted
   [INFO FLW-0984] port-register clocks: 337 port registers from 6.956 to 7.666 ns, mean of all registers 7.326 ns, 0 outside +/-0.40 ns

The flow's finish wrote ``6_final.*``; ``make rae_top`` ended at 05:21 with
status 0, 2 h 53 min after it started.

12. Whole sign-off run of T26
=============================

``signoff run signoff/rae_top.toml -j 12 --record`` on T26's finished top
(the machine otherwise idle):

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.34997 ns (at least 0), u_sched.part_gen[3]$_DFFE_PN0P_/Q to u_sched.ld_data[183]$_DFFE_PN0P_/D; 57 of 18558 endpoints miss, by 7.395 ns in all
   fail slew/func/tt_025C_1v80: 169.11 ps (at most 150), u_sprt1.word[31]$_DFF_P_/CLK; 1 of 8972 pins over
   fail slew/func/ss_100C_1v60: 1 pins over; worst _52246_/C 1.642 ns (at most 1.5)

The shift mode repeats the two slew misses. Hold passes at every corner,
the port-register skew passes (T21's miss, mended by the clock gate step),
and capacitance passes, so their rows of T21 were taken out of
``signoff/pending``, as the run asked; the rows of the three misses now
carry T26's figures. The verdict is SIGNOFF FAIL, 28 checks passed (29
minutes): DRC, LVS, antennas, IR (0.296%), equivalence, RTL match,
structure, crossings, the bench, coverage, mutants, gate-level simulation
and the planted faults pass. Hold: +0.052 ns at ff, +0.106 ns at tt, +0.288
ns at ss. Port-register skew of ``clk``: 0.350 ns at ss, 0.191 ns at tt,
0.110 ns at ff, 0 of 335 over. Cell area 656,933 um2. Its figures replace
T21's in ``runs/signoff.csv`` (written by the run's ``--record``).

The setup misses are on the load-record bus from the lane scheduler into
the partitions' load registers, as T21's first-round misses were; each
closure round's setup repair judged its own result 0.37 to 0.93 ns better
than the round's extraction after its route read. The views, the project's
own checks and the engineering change were not run on T26.
