.. ============================================================================
.. t3_top_floorplan.rst -- top on the taller die, placement to clock tree
.. ============================================================================

=====================================================
Run T3: top floorplan rework, placement to clock tree
=====================================================

Run T3 took RTL V9 on a new top floorplan: the die grew to 2,651.90 x
2,040.00 um (5,765 sites by 750 rows, 1.30:1), the four banks were stacked
from the north end with a band of about 160 um under the lowest bank, the
scan enable and core reset got location-based fanout trees after global
placement, and the top's global-route layer adjustments were set to 0.45,
0.35 and 0.10 on met1, met2 and met3 to met5. It was meant to judge the
floorplan at global route. It reached the clock tree; the flow's global
route was still in its second round of 30 iterations without converging
when the session stopped, so no route result exists.

1. Placement and clock tree
===========================

Placement's ``repair_design`` took 21 minutes on 3,773 slew violations and
added 2,864 buffers. HPWL fell from 3.3 m (run T2 probe) to 2.93 m. The
clock tree took 11 minutes and hold repair added 1,749 buffers. Timed after
the clock tree with case analysis for mode ``func`` at the slow corner, the
top stood at -3.94 ns WNS and -1,820 ns TNS (T1: -5.39 and -5,409).

====================  ===============
Endpoint group        Worst slack
====================  ===============
``u_sprt2`` order     -3.94 ns
``u_sched`` groups    -3.0 to -3.3 ns
``u_sprt0`` order     -2.92 ns
====================  ===============

The flow's own report read -17.88 ns from ``scan_en`` and ``scan_mode`` into
the ``fe_clk`` domain. Both ports are left free in the flow so that shift
paths get hold repair, and between the unrelated functional clocks their
setup paths can't be met. They exist only in mode ``shift``, where sign-off
times them, so the flow constraints now false-path their setup into
``fe_clk`` with that reason.

2. Global-route probe
=====================

Five iterations of global route on the placed database:

=============  ==========  ==========
Quantity       T2 probe    T3 probe
=============  ==========  ==========
Overflow       55,000      20,885
Wire length    5.3 m       4.64 m
Usage          n/a         36%
=============  ==========  ==========

The T3 overflow by layer was met1 7,053, met2 2,684, met3 4,677, met4 905
and met5 5,566. Almost all of it lay over the banks and in the channels and
band around them, and the strips of logic beside the banks were clean. Over
a bank only met5 can route, and the power straps (1.6 um every 27.2 um for
each supply) block half of its 3.4 um tracks there.

Counting each unit's flip-flops by side of the bank column showed why nets
cross it. The west updaters and the scheduler were split across the column,
while the east updaters were not.

==========  ==========  ==========
Unit        West        East
==========  ==========  ==========
u_sched     1,309       1,083
u_sprt0     363         301
u_sprt2     349         283
u_sprt1     23          608
u_sprt3     0           582
==========  ==========  ==========

Each updater reads and writes only its own bank, but the bank's write port
lies on its west and south sides and its read port on its east and north
sides, so a free placer pulls the west updaters toward both.

3. What followed
================

The next run holds each SPRT updater to the strip on its partition's side,
level with its bank, by placement region, and draws the top's met5 straps at
3.2 um every 54.4 um, the same metal in half as many straps, so that a
quarter rather than half of the met5 tracks over the banks is blocked. RTL
V10 replaces V9, with a load data register per partition and the
scheduler's select logic restructured.

Not done in this run: detailed routing, any sign-off check, and the
scheduler's own placement, which stays free.
