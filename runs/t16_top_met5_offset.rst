.. ============================================================================
.. t16_top_met5_offset.rst -- run T16 of the top
.. ============================================================================

==============================================================
Run T16: the top on a new machine, met5 straps off the pin rows
==============================================================

1. Inputs
=========

T16 rebuilds the top from synthesis in an empty build folder on a new
machine, on partition C9's views (C9: SIGNOFF PASS, every recorded figure
equal to C8's). Its inputs are T15's but for the top's power grid (commit
a16635b): the met5 straps keep their width (3.2 um) and pitch (54.4 um),
and their offset is chosen from the placed SRAMs, as the one on a 0.2 um
step that leaves the widest gap between a strap edge and any SRAM pin row
(the met4 pins along each SRAM's south and north edges, 1.06 um deep). The
floorplan log reads:

.. code-block:: text

   [INFO FLW-0904] met5 strap offset 19.40 um, 3.63 um from the nearest SRAM pin row

With 27.2 um (runs T13 to T15c) a strap covered y = 188.8 to 192.0 um
under bank 3's bottom pin row, and the router shorts that T15c's sign-off
listed lay at such rows. The sign-off feed points (``signoff/rae_top.toml``, section Power)
were generated again by ``scripts/power_sources.tcl`` from T16's floorplan.
``make check-rules-top`` passes on T16's placement (1.2999:1, 4
partitions and 6 SRAMs in their orientations, pins on the west, east and
south edges).

2. Placement, clock tree and global route
=========================================

The placement differs from T15's although only the met5 offset changed:
the clock tree step read the port registers from 6.15 to 9.75 ns (T15:
5.98 to 7.75 ns) and added 12 clock buffers; after the tree the flow read
setup -0.02 ns and hold +0.02 ns. The global route then ended at 524
overflow, against 166 in T15 and T14:

.. code-block:: text

   Total          2345576        758636           32.34%             8 /  8 / 877
   [WARNING FLW-0988] global route overflow 524 (.../congestion.rpt): repairs left to after detailed routing
   [INFO ANT-0002] Found 1265 net violations.
   worst slack max -3.04
   worst slack min -0.68

393 of the 510 congested cells are vertical, in a band at y = 1,000 to
1,200 um across the spine from x = 400 to 2,200 um, beside the banks,
where no vertical routing passes over a bank. The nets in that band are
mostly the SPRT updaters' (buffer, queue, order and offset signals) with
their gated clocks. The stage's rule (``flow/rae_top/pre_global_route.tcl``)
runs the flow's repairs and the antenna jumpers only at an overflow of 500
or less, since each incremental route ran the congestion iterations again
(15 to 20 minutes each in run T7); at 524 it left timing and hold to the
closure stage after detailed routing, and no jumpers were made. Why the
moved straps led to a placement with three times the overflow was not
found: the placer reads the grid's blockages, and T15's placement is lost
with its machine, so the two could not be compared.

The route stage ran on from this global route, as the flow is written to,
so that the straps' effect on the SRAM pin rows is seen.

3. Trial with the old offset
============================

To tell the straps' effect from any other difference of the new machine,
the same commit was run from the floorplan in a separate work tree with
the met5 offset set back to 27.2 um (trial T16b, not a flow setting). Its
clock tree step read the port registers from 5.98 to 7.75 ns with 10
clock buffers, and its global route ended at 166 overflow, both as in T15:

.. code-block:: text

   [INFO FLW-0976] port registers: median 6.95 ns, from 5.98 to 7.75 ns, 10 clock buffers added
   [INFO FLW-0987] global route overflow 166: the flow's repairs and the antenna jumpers follow

So the flow repeats itself on this machine, and the moved straps alone
gave T16 its other placement and its higher overflow. How they reach the
placer was not traced; the likely path is the global placer's
routability mode (on by the flow's default), whose congestion estimate
counts the straps' blockages, so that a shift of a few microns moves its
inflation of cells and with it the whole placement.

4. Detailed route, stopped
==========================

The route stage ran from T16's global route with its 524 overflow, no
jumpers and no repairs. The router's violations after each iteration:

.. code-block:: text

   37111 15904 14040 2579 654 463 397 364 352 337 308 286 267 263

The first 11 iterations took 50 minutes; from the 12th on each took about
ten minutes and took off 4 to 22 violations, and the run was stopped in
its 14th iteration, about 90 minutes in (T15's route ended at 10 violations in 40 minutes). The
router's report after its 10th iteration lists 308 violations (96 shorts
on met3, 55 on met5, 51 on met4, 49 on met2, 33 met5 spacing faults): 72
of them inside bank 2 at x = 1,200 to 1,300 um, y = 700 to 750 um (met2
and met5 shorts against the bank's obstruction and between nets routed
over it), and most of the rest in the congested band at y = 1,050 to
1,200 um. None lies within 3 um of an SRAM pin row, where the listed shorts of
T13 to T15c lay; whether the pin rows stay clean to the end of a route is
not known, since no route ended. The trial T16b was stopped with it,
during its global route's repairs. Neither run left a database that later
stages use.

5. What T16 calls for
=====================

* The met5 offset clears the SRAM pin rows, but it cannot be judged apart
  from the placement that it moves. The next run from the floorplan has to
  bring the band at y = 1,000 to 1,200 um beside the banks below the
  overflow at which the flow repairs (500): the SPRT updaters' nets there
  are the cause to work on (their placement against the banks' channel,
  or padding of their cells), not the rule.
* Trial T16b shows that the flow repeats on this machine, so a change can
  be judged against T15 at the global route, one change at a time.
* The route at 524 overflow spent most of its time on some 300 violations
  at bank 2 and in the band, which supports the rule that a route starts
  only from a clean global route.
