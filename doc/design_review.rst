.. ============================================================================
.. design_review.rst -- review findings and what covers each
.. ============================================================================

==============================
Balmhorn-RAE design review
==============================

.. sectnum::

Review of the plan
==================

The design review of the plan worked concrete cases through the plan and
recomputed its budgets, with no flow run. It found the faults below. Each fix
is part of the Balmhorn-RAE specification. A finding stays open until the test
or run named beside it has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 25 22 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A lane's clock gate opened only on sample strobes. Loads for lanes 1
       and 2 at cycles 26 and 34 came before the strobe at cycle 37 and
       overwrote each other, and lane 5's load waited until cycle 73, past
       the 60-cycle limit.
     - serious
     - A lane's gate also opens on a load of that lane and while it slews.
     - Partition testbench (``tb/rae_corr_tb.sv``), back-to-back loads. Top
       testbench (``tb/rae_top_tb.sv``), ``+test=workload`` with
       ``FIGURE reload_cycles``.
     - open
   * - R2
     - With every lane parked the root gate was closed, so the first one-cycle
       load after idle or after reset was captured late and lost, and its
       block was never searched.
     - serious
     - The scheduler raises ``ld_run`` ahead of the first load of a sleeping
       partition, and an ungated register opens the root gate.
     - Partition testbench, wake and first load after reset. Top testbench,
       new window after idle with a satellite in each partition.
     - open
   * - R3
     - Code phases referred to the epoch start while lanes started at
       different samples, and the 1,023-sample stagger is 255.75 chips.
       Accepted cells reported phases up to a chip wrong.
     - serious
     - Every lane starts at one fixed sample after its partition's epoch
       start, and the load carries the phase at that sample to a quarter chip.
     - Top testbench, new window after idle with a satellite in each
       partition (reported phase within a quarter chip), and
       ``+test=workload`` against the reference model.
     - open
   * - R4
     - A lane that kept its block until all 8 cells were final dumped decided
       cells again. With 7 cells rejected at the first dwell and one taking
       four, 32 dumped cells gave 11 outcomes, and accepted cells were
       reported every epoch.
     - serious
     - One dwell per visit, with state kept in the bank between visits. A
       decided cell is never updated, counted or reported again.
     - Top testbench, ``+test=workload`` with
       ``FIGURE decisions_per_epoch`` (at least 192), each accepted cell
       reported once.
     - open
   * - R5
     - With the register port registered at both ends, ``reg_req`` was still
       seen high after ``reg_ack``. The access ran twice, the next read
       returned stale data and a clear-on-read bit was lost.
     - serious
     - Four-phase handshake. ``reg_ack`` is held until ``reg_req`` is seen
       low.
     - Top testbench, register port.
     - open
   * - R6
     - With ``res_ready`` low the SPRT stalled inside a dump burst. The next
       strobe overwrote unread shadows, and a restarted burst could update one
       cell twice.
     - serious
     - A lane with a full shadow at its epoch start discards the new dwell and
       counts an overrun. A burst is never restarted.
     - Top testbench, result backpressure. Partition testbench, overrun.
     - open
   * - R7
     - Partitions switched maps at staggered epoch starts, so a seed arriving
       then had to be written into the map being swept, and a batch sent with
       gaps became several windows.
     - serious
     - A last bit ends a batch. ``seed_ready`` stays low from a map's
       completion until all four partitions have switched.
     - Top testbench, window switch.
     - open
   * - R8
     - A 10 us front-end reset lost about 41 samples while the codes moved on,
       and lanes added new dwells to sums built at another phase.
     - serious
     - A front-end reset or sample loss parks every lane, drops the window,
       sets a sticky status bit and restarts the sample index.
     - Top testbench, front-end reset.
     - open
   * - R9
     - Idle power came to about 20% of full load, because the register file,
       status counters and epoch counter ran on the ungated clock.
     - serious
     - The epoch counter is clocked on sample strobes, and the register file
       and counters on a port write or a counted event.
     - Own script, idle power against full load (``+test=idle`` and
       ``+test=workload`` activity).
     - open
   * - R10
     - A partition side sized from a netlist without scan gave 593 um and 60%
       starting utilization, 67 to 70% after taps, tree and repair.
     - serious
     - The side is set from the area with scan flip-flops and clock gates
       (6.26 um\ :sup:`2` added per flip-flop).
     - Own script, floorplan rules (utilization at floorplan counted with scan
       cells).
     - open
   * - R11
     - The lane was given 16 complex accumulators, twice the 8 cells that the
       dump carries.
     - minor
     - 8 complex (16 real) 16-bit accumulators per lane.
     - Partition synthesis report, flip-flops per lane.
     - open
   * - R12
     - Partition chains of about 1,085 flip-flops plus about 250 top
       flip-flops each exceeded the 1,200-flip-flop chain length.
     - minor
     - Six chains per partition.
     - Own script, scan shift simulation through every chain, with chain
       lengths.
     - open
   * - R13
     - Met5 runs east to west in sky130, so the top's met5 straps end at the
       west and east edges, not the north and south.
     - minor
     - Feed points at the west and east ends of the met5 straps.
     - Sign-off of ``rae_top``, ir check with the strap ends as power sources.
     - open

The review also recomputed the top outline and spine stack, the pin counts on
each edge, the port budgets, the half-cycle SRAM read, one-cycle wire hops
across the die at the slow corner and the split of the IR-drop limit, and
found no fault in them.

Review of the interface specification
=====================================

The Balmhorn-RAE interface specification refined the plan. The findings of
its review are listed in the table below, in the same form as those of the
plan.

+------+--------------+----------+-----+------------+--------+
| ID   | Failing case | Severity | Fix | Covered by | Status |
+======+==============+==========+=====+============+========+
| Rows follow for each finding of that review.               |
+------------------------------------------------------------+
