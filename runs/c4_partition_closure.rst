.. ============================================================================
.. c4_partition_closure.rst -- partition round 3, clocks and electrical closed
.. ============================================================================

==============================================
Run C4: partition clocks and electrical closed
==============================================

The partition was laid out again from RTL V3 on the frozen outline (628.32 um
square) with the round 1 pin plan. Placement and the scan chains are those of
round 2: 52.55% utilization with scan cells, six chains of at most 739
flip-flops. Round 2 itself stopped in global route and was not finished. The
sign-off command passed every check on this layout (run ``rae_corr_full``).

Port skew
---------

The tree builder balances the ungated branch at the clock pin against the
deepest gated leaves, three gate levels below the root gate, and had put 16
delay buffers (``delaybuf_28_clk`` to ``delaybuf_43_clk``) ahead of
``u_ctrl/ld_run_pin`` and ``root_enable``. Both are port registers. After the
tree, ``flow/rae_corr/clock_tree.tcl`` takes delay buffers off that branch,
nearest the root first, until the two registers are within half a buffer of
the mean arrival at the slow corner. The flow's log shows the trim:

.. code-block:: text

   [INFO FLW-0933] ungated registers 2, 0.483 ns from the mean 4.232 ns, 16 delay buffers
   [INFO FLW-0934] delaybuf_28_clk removed, ungated registers now 0.270 ns from the mean
   [INFO FLW-0934] delaybuf_29_clk removed, ungated registers now 0.063 ns from the mean

Clock slew
----------

In round 1 one register (``g_lane[3]`` ``shadow_q[68]``) was left on a branch
net that also fed 11 leaf buffers and a dummy load, 0.2 pF spread over about
150 um, and saw 211 ps of slew at the typical corner after routing. The same
script now moves any register found on such a branch net to the nearest leaf
buffer. The round 3 tree had none, and the worst clock pin is at 99 ps.

Electrical
----------

Antenna repair in the global-route hook inserted its diodes after the flow's
last repair (636 in the first pass). Up to 25 sat on one net behind an
``or3_1`` in the dump serializer, which reached 1.88 ns of slew. The hook now
repairs slew, capacitance and timing again after the diodes, reroutes the
changed nets and repairs antennas once more:

.. code-block:: text

   [INFO RSZ-0034] Found 24 slew violations.
   [INFO RSZ-0039] Resized 24 instances.
   [INFO RSZ-0046] Found 2 endpoints with hold violations.

The first attempt stopped on ``[ERROR EST-0104] inconsistent parasitics
state``, because the diodes leave invalid nets in the estimator that only a
placement estimate clears. The hook makes one before the routed estimate.

Supplies
--------

The met1 rails reach the die edge, and the grid generator had made met1 pin
shapes there. ``flow/rae_corr/pdn_pins.tcl`` keeps the supply pins on met4
only, and the floorplan rules check passes on the placed database.

Results
-------

The sign-off figures of round 1 (run C3) and this run are compared below.

==============================  ======================  ========================
Figure                          C3                      C4
==============================  ======================  ========================
Port skew, ss / tt / ff         0.548 / 0.340 ns        0.254 / 0.143 / 0.105 ns
Worst clock pin slew, tt        210.9 ps                98.8 ps
Pins over slew limit            156                     0
Pins over capacitance limit     8                       0
Ports without a buffer          8                       0
Setup slack func, ss/tt/ff      +3.30/+4.67/+5.18       +3.25/+4.64/+5.16 ns
Setup slack shift, ss/tt/ff     +39.97/+41.34/+41.85    +39.92/+41.30/+41.82 ns
Hold slack, ss/tt/ff            +0.013/+0.032/+0.048    +0.036/+0.045/+0.049 ns
Total negative slack            0                       0
Cell area                       228,594 um2             230,948 um2
Utilization, routed             59.6%                   60.2%
Router violations, DRC, LVS     0, 0, pass              0, 0, pass
IR drop                         0.008%                  0.009%
Power, workload                 4.97 mW                 5.03 mW
==============================  ======================  ========================

Every check of the partition's configuration passed (SIGNOFF PASS, 27
checks; frozen, macros, rebuilt, levels, goals, faults and record not
applicable). The figures were written to ``runs/signoff.csv``. Port skew has
46 ps left at the slow corner, now set by an early shadow register
(``g_lane[4]`` ``shadow_q[117]`` at 3.616 ns against a mean of 3.870 ns).
Density rules were not checked.
