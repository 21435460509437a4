.. ============================================================================
.. t7_top_buffers_gates.rst -- top with buffers off the bank column
.. ============================================================================

=====================================================
Run T7: buffers off the bank column, threshold gates
=====================================================

Run T7 took run T6 with two changes: before detailed placement every buffer
and inverter in the bank column's channels moves to the nearer side of the
column (1,106 moved), and after the clock tree the register file's three
threshold gates move to a leaf of ``clk`` timed like the SPRT updaters'
gates (commit 27deb45). Placement is shown in ``t7_top_placement.png``.

1. Clock tree
=============

.. code-block:: text

   [INFO FLW-0966] u_regs.u_accept_gate.u_icg moved to delaynet_18_clk, leaf at 6.46 ns for 6.34 ns, gate was at 9.20 ns
   [INFO FLW-0966] u_regs.u_reject_gate.u_icg moved to delaynet_18_clk, leaf at 6.46 ns for 6.34 ns, gate was at 9.20 ns
   [INFO FLW-0966] u_regs.u_llr_gate.u_icg moved to delaynet_28_clk, leaf at 6.13 ns for 6.34 ns, gate was at 7.09 ns

Timed in mode ``func`` after the tree, with the scan ports held by case
analysis and placement parasitics:

=================================  ==========  ==========  ==========
Quantity                           T5          T6          T7
=================================  ==========  ==========  ==========
Failing endpoints                  18          6           12
Worst setup slack                  -1.78 ns    -1.65 ns    -1.04 ns
Worst path                         thresholds  accept      offset
=================================  ==========  ==========  ==========

The worst path left is ``u_regs.offset_delta[4]`` into ``u_sprt0.order_base``
(-1.04 ns); the others are within 0.19 ns.

2. Global route
===============

===================  ============  ============
Congestion report    T6            T7
===================  ============  ============
Iteration 5          10,752        6,542
Iteration 10         4,052         1,271
Iteration 15         3,926         1,068
Iteration 20         n/a           980
Final (30)           n/a           2,586
===================  ============  ============

The vertical columns over the middle banks are gone. The router reached 980
overflow at iteration 20 and then rose again to 2,586 at its end. What is
left lies over the west partitions, where nets that can't cross the spine
are sent across a partition with no vertical track, and along the west edge
of the bank column over the two lower banks.

The flow's global route stops on any overflow, and each incremental route
after a repair ran its congestion iterations again on the residue, 15 to
20 minutes each. The top's global route now allows the residue and leaves
it to the detailed router, and the flow's repairs at this stage are left
out. Antenna repair after global route inserted 3,100 diodes, and routing
them on the congested residue had not finished after 64 minutes, so it was
stopped and antennas are left to the repair after detailed routing.

3. Detailed route
=================

Detailed routing started from that global route with 1,194 net and 1,510
pin antenna violations still open. Its violation count by optimization
iteration fell quickly and then slowly:

==========  ===========
Iteration   Violations
==========  ===========
0           41,032
3           3,286
5           2,049
10          1,813
15          1,540
19          1,516
==========  ===========

At about two minutes an iteration, the router's remaining iterations and
the antenna repair after them did not fit in the time left, and the run was
stopped with the work. There is no routed top database yet.

Not done: a finished detailed route, the flow's antenna repair after it,
timing on extracted parasitics, and every sign-off check of the top. The
slow tail of the detailed route follows the 2,586 global-route overflow, so
the next step is to remove that residue (the router treats met5 over the
banks as blocked, see run T6) rather than to route longer.
