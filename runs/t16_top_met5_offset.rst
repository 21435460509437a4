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
under bank 3's bottom pin row and every router short of T15c lay at such
a row. The sign-off feed points (``signoff/rae_top.toml``, section Power)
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
