.. ============================================================================
.. t5_top_wide_channels.rst -- top with 100 um bank channels, to global route
.. ============================================================================

=============================================================
Run T5: top with wider bank channels, clock tree, global route
=============================================================

Run T5 placed RTL V10 on the 2,899.38 x 2,230.40 um die with 100 um channels
between banks, a 70 um channel above the highest bank and the band under the
lowest (commit 832da33), built the clock tree and started the flow's global
route. The route was stopped in its second round of iterations, so the run
has no routed result.

1. Placement
============

A first placement at four threads (T5a) was timed and probed before the
clock tree. A second one, with the scheduler's registers also drawn into the
lower spine (T5b), was stopped before it finished, and T5a was taken on, at
the project's eight threads.

==================================  ==============  ==============
Quantity                            T4              T5a
==================================  ==============  ==============
Setup WNS at placement, ideal       -2.82 ns        -1.67 ns
Setup TNS at placement, ideal       -360.5 ns       -193.9 ns
Probe overflow, 15 iterations       35,954          4,395
Probe wire length                   6.56 m          5.91 m
==================================  ==============  ==============

2. Clock tree
=============

With the flow's repair of every failing endpoint, 1,193 endpoints were
repaired and 737 hold buffers added. Timed in mode ``func`` with the scan
ports held by case analysis, propagated clocks and placement parasitics,
only 18 endpoints failed, all from the register file's thresholds into the
SPRT updaters:

.. code-block:: text

   -1.778 u_sprt0.inc_below_accept  <- u_regs.accept_delta[0]
   -1.593 u_sprt2.order_base[17]    <- u_regs.offset_delta[0]
   -0.921 u_sprt3.order_base[15]    <- u_regs.offset_delta[1]
   -0.153 u_sprt1.order_base[17]    <- u_regs.offset_delta[0]

The register file sits by the east ports, up to about 3.8 mm of wire from
the west updaters. The scheduler's paths all met after repair.

3. Global route
===============

The flow's global route did not converge. Its congestion reports, summed
over gcells, read about 58,000 for the last three reports of the first
round of 30 iterations. The router then dropped the clock tree's wider rule
net by net (GRT-0273 on ``clk`` and the builder's gated clocks), and the
second round fell to about 19,000 by iteration 10 and stayed there:

==============  ===========  ==========
Report          Horizontal   Vertical
==============  ===========  ==========
Round 1, 25     40,246       18,117
Round 2, 5      34,424       5,082
Round 2, 10     13,398       5,622
Round 2, 15     12,810       6,999
==============  ===========  ==========

About 8,000 of it sat in four 100 um tiles of the band under the lowest
bank, where the window builder had packed with its 32 gated satellite clocks
and tables (gcells of 12 to 16 tracks with one or two over). Most of the
rest lay over the middle banks on gcells with no capacity.

4. What followed
================

Run T6 builds the clock tree without the wider rule, places at a density of
0.35 instead of 0.45, and moves the threshold registers that all four
updaters read to the centre of their loads, off the bank column.

Not done in this run: detailed routing and every sign-off check.
