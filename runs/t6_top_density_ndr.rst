.. ============================================================================
.. t6_top_density_ndr.rst -- top at density 0.35 with a default-rule tree
.. ============================================================================

==========================================================
Run T6: top at density 0.35, tree on default wires
==========================================================

Run T6 took the floorplan of run T5 with three changes: placement density
0.35 instead of 0.45, a clock tree without the wider routing rule, and the
threshold registers that all four SPRT updaters read moved to the centre of
their loads (``flow/rae_top/shared_registers.tcl``, 68 registers). It was
taken to the flow's global route and stopped in its first round.

1. Placement and clock tree
===========================

==================================  ==============  ==============
Quantity                            T5a             T6
==================================  ==============  ==============
Setup WNS at placement, ideal       -1.67 ns        -1.94 ns
Setup TNS at placement, ideal       -193.9 ns       -362.0 ns
Probe overflow, 15 iterations       4,395           2,450
Failing endpoints after the tree    18              6
Setup WNS after the tree            -1.78 ns        -1.65 ns
==================================  ==============  ==============

The wider spread costs the scheduler some slack at placement, which the
tree's repair recovers. After the tree, one path misses by more than
0.14 ns. It is not the wire from the register file any more but the clock:

.. code-block:: text

   u_regs.u_accept_gate.u_icg   clock arrival 9.19 ns (leaf behind 13 delay buffers)
   u_sprt0.u_gate.u_icg         clock arrival 6.57 ns
   -1.651 u_sprt0.inc_below_accept <- u_regs.accept_delta[0]

The tree builder put the register file's accept and reject gates behind a
chain of delay buffers that balance other sinks, so the thresholds launch
2.6 ns after the updaters capture, ahead of a 24-bit compare of about
8 ns.

2. Global route
===============

The congestion reports of the flow's global route fell from about 58,000
(T5) to 10,752 after five iterations and 3,926 after fifteen. The band
under the lowest bank is clean. About 2,400 of the rest is vertical, in
columns over the middle banks. Those nets join repair buffers that
placement put in the channels between banks along a straight north-south
Steiner path (for example ``wire569`` at y 1,208 um to ``wire568`` at
y 1,662 um across ``u_bank1``), and no vertical track is free over a bank.

A test of the router's resources shows why crossing the banks is so
costly here: with the four banks removed from the placed database, met5
resources rise from 116,036 to 156,555, so the router treats met5 over a
bank as blocked although the SRAM abstract obstructs only met1 to met4.
The cause was not found.

3. What followed
================

Run T7 moves every buffer and inverter in the bank column's channels to
the nearer side of the column before detailed placement
(``flow/rae_top/detail_place.tcl``), and after the tree moves each
threshold gate to a leaf of ``clk`` whose arrival is near the mean of the
updaters' gates.

Not done in this run: detailed routing and every sign-off check.
