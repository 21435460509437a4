.. ============================================================================
.. t4_top_v10_placement.rst -- top placement with RTL V10 and held updaters
.. ============================================================================

=====================================================
Run T4: top placement, RTL V10, SPRT updaters folded
=====================================================

Run T4 placed RTL V10 (commit 9121438) on the 2,651.90 x 2,040.00 um die of
run T3 with three changes to the flow: the top's met5 straps at 3.2 um every
54.4 um, the scan enable tree built after global placement, and each SPRT
updater's registers held to the strip on its partition's side
(``flow/rae_top/sprt_fold.tcl``). It was judged at placement and by a
global-route probe, and was not taken further.

1. Placement
============

A placement region for each updater was tried first and stopped global
placement. The placer counts every fixed cell of the core into each region:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:       3356571.718 um^2
   [INFO GPL-0019] Utilization:                    -0.528 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The registers are instead reflected about the bank column after global
placement and held while global placement runs again. This moved 346 of
702 registers of ``u_sprt0`` and 424 of 702 of ``u_sprt2``.

The scan enable tree of run T3 was built on the wrong net. The flow buffers
the port with a ``clkdlybuf4s15_1``, which the script did not recognize as a
buffer, so the tree found one load and built nothing, and repair buffered
8,657 loads by itself. With the fix the tree has 528 buffers, and placement
repair took 61 seconds instead of 21 minutes:

.. code-block:: text

   [INFO FLW-0938] fanout tree: scan_en split over 528 buffers in 2 levels
   [INFO RSZ-0034] Found 4489 slew violations.
   [INFO RSZ-0038] Inserted 3482 buffers in 2823 nets.

2. Timing at placement
======================

Timed with placement parasitics and ideal clocks, mode ``func``, slow corner:

==========  ============================  ============================
Unit        T3 after the tree, worst      T4 at placement: endpoints, worst
==========  ============================  ============================
u_sched     -3.0 to -3.3 ns               509, -2.82 ns
u_sprt0     -2.92 ns                      32, -0.88 ns
u_sprt1     n/a                           8, -1.02 ns
u_sprt2     -3.94 ns                      14, -1.42 ns
u_sprt3     n/a                           9, -0.80 ns
Total       -3.94 ns, -1,820 ns           -2.82 ns, -360.5 ns
==========  ============================  ============================

The updaters' order paths are no longer the worst. The scheduler leads with
two families: ``part_gen`` to ``sel_own`` (-2.82 ns, about 20 logic levels and
four wire buffers), and the common sample index from ``u_sample_sync`` into
the scheduler's choice (``want``, ``ld_data``, ``lane_slot``, -1.46 to
-1.98 ns, about 200 endpoints), whose compare chain and wire run across the
spine.

3. Global-route probe
=====================

Fifteen iterations on the placed database ended at 35,954 overflow (met1
10,435, met2 10,122, met3 5,521, met4 3,424, met5 6,452). Summed on a
100 um grid, the overflow lies over the whole bank column and in the
channels between banks, at every height. Only 702 nets have pins on both
sides of the bank column, but the channels of 66 um also take the banks'
own pins, so the router sent east-west nets over the banks and over the
west partitions, where no vertical track is free (one scheduler net was
routed 700 um west over ``u_corr2``). Over the highest bank, 32 read data
pins on its north edge face a margin of only 10.6 um.

4. What followed
================

Run T5 widens the channels between banks to about 100 um, puts one of about
70 um above the highest bank and keeps the band under the lowest, on a die
of 2,899.38 x 2,230.40 um (still 1.30:1). The flow's repair now takes every
failing endpoint rather than the worst 5%, since the scan-port paths that
had made a full repair slow are false-pathed in the flow's constraints. A
second placement of T5 also draws the scheduler's registers into the lower
spine.

Not done in this run: the clock tree, routing and every sign-off check.
