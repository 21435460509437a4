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

* ``flow/rae_top/floorplan.mk`` sets the offset to 27.20 um by hand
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
