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
or run named beside it has passed. Run names refer to the table of runs.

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
     - closed: partition bench loads run passes; top workload reload 60 cycles (F3)
   * - R2
     - With every lane parked the root gate was closed, so the first one-cycle
       load after idle or after reset was captured late and lost, and its
       block was never searched.
     - serious
     - The scheduler raises ``ld_run`` ahead of the first load of a sleeping
       partition, and an ungated register opens the root gate.
     - Partition testbench, wake and first load after reset. Top testbench,
       new window after idle with a satellite in each partition.
     - closed: partition bench idle and reset runs pass (F1)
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
     - closed: top bench reports the true cell of every partition within a quarter chip (F3)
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
     - closed: 192 decisions per epoch, each accepted cell reported once (F3)
   * - R5
     - With the register port registered at both ends, ``reg_req`` was still
       seen high after ``reg_ack``. The access ran twice, the next read
       returned stale data and a clear-on-read bit was lost.
     - serious
     - Four-phase handshake. ``reg_ack`` is held until ``reg_req`` is seen
       low.
     - Top testbench, register port.
     - closed: top bench register run passes (F3)
   * - R6
     - With ``res_ready`` low the SPRT stalled inside a dump burst. The next
       strobe overwrote unread shadows, and a restarted burst could update one
       cell twice.
     - serious
     - A lane with a full shadow at its epoch start discards the new dwell and
       counts an overrun. A burst is never restarted.
     - Top testbench, result backpressure. Partition testbench, overrun.
     - closed: top bench switch run with res_ready held low passes (F3)
   * - R7
     - Partitions switched maps at staggered epoch starts, so a seed arriving
       then had to be written into the map being swept, and a batch sent with
       gaps became several windows.
     - serious
     - A last bit ends a batch. ``seed_ready`` stays low from a map's
       completion until all four partitions have switched.
     - Top testbench, window switch.
     - closed: top bench switch run passes (F3)
   * - R8
     - A 10 us front-end reset lost about 41 samples while the codes moved on,
       and lanes added new dwells to sums built at another phase.
     - serious
     - A front-end reset or sample loss parks every lane, drops the window,
       sets a sticky status bit and restarts the sample index.
     - Top testbench, front-end reset.
     - closed: top bench reset run passes (F3)
   * - R9
     - Idle power came to about 20% of full load, because the register file,
       status counters and epoch counter ran on the ungated clock.
     - serious
     - The epoch counter is clocked on sample strobes, and the register file
       and counters on a port write or a counted event.
     - Own script, idle power against full load (``+test=idle`` and
       ``+test=workload`` activity).
     - open: 22.38% on the final netlists of run T21 (10.54 mW in idle
       against 47.10 mW), most of it the clock network, which runs in idle
       from the root to every gate. Only a gate on the top's register tree
       in idle would reach the limit of 6.68 mW, and it is not made
   * - R10
     - A partition side sized from a netlist without scan gave 593 um and 60%
       starting utilization, 67 to 70% after taps, tree and repair.
     - serious
     - The side is set from the area with scan flip-flops and clock gates
       (6.26 um\ :sup:`2` added per flip-flop).
     - Own script, floorplan rules (utilization at floorplan counted with scan
       cells).
     - closed: 52.55% with scan cells at floorplan (C4)
   * - R11
     - The lane was given 16 complex accumulators, twice the 8 cells that the
       dump carries.
     - minor
     - 8 complex (16 real) 16-bit accumulators per lane.
     - Partition synthesis report, flip-flops per lane.
     - closed: 256 accumulator flip-flops per lane (C3)
   * - R12
     - Partition chains of about 1,085 flip-flops plus about 250 top
       flip-flops each exceeded the 1,200-flip-flop chain length.
     - minor
     - Six chains per partition.
     - Own script, scan shift simulation through every chain, with chain
       lengths.
     - closed: partition chains of 739 shift intact (C8, C9); the top's 25 chains shift intact on the final netlist of run T21, longest 1,111
   * - R13
     - Met5 runs east to west in sky130, so the top's met5 straps end at the
       west and east edges, not the north and south.
     - minor
     - Feed points at the west and east ends of the met5 straps.
     - Sign-off of ``rae_top``, ir check with the strap ends as power sources.
     - closed: the top's ir check passes on run T21, and both levels added come to 0.316% at worst (VSS)

The review also recomputed the top outline and spine stack, the pin counts on
each edge, the port budgets, the half-cycle SRAM read, one-cycle wire hops
across the die at the slow corner and the split of the IR-drop limit, and
found no fault in them.

Review of the interface specification
=====================================

The Balmhorn-RAE interface specification refined the plan, so it was reviewed
the same way, by working cases through it and recomputing its numbers. The
faults found are listed in the table below, and each fix is part of the
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 25 22 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - I1
     - A window of 8 blocks left the words of slots 2 to 63 with the earlier window's states. The next full window, of the same generation bit, read A's rejected cells as final and never searched them. Power-up contents were read as states.
     - serious
     - Each SPRT updater clears its bank after the old window's last decision and after reset. The first window after reset has generation 1.
     - Top testbench, window switch run (a short window between two full ones) and core reset run.
     - closed: top bench switch and reset runs pass (F3)
   * - I2
     - A lane whose load missed k = 5 at a switch kept its old block, and its next dwell was written into the new window's cells of the same slot.
     - serious
     - At a switch every lane is loaded from the new map or parked by k = 5, and every cell is decided in the window its lane held at capture.
     - Top testbench, window switch run and result backpressure run.
     - closed: top bench switch run passes (F3)
   * - I3
     - Code Doppler with a floor was 0 for r >= 0 and -1 for r < 0, so every tap ran a quarter chip late for negative Doppler, and drift between visits was never carried.
     - serious
     - Rounded code Doppler inside a dwell, and g0 carries the drift from the window's reference sample.
     - Partition testbench, workload run with negative and positive code rates. Top testbench, workload run compared with the model.
     - closed: partition case run and top workload run match the model (F1, F3)
   * - I4
     - RELOAD_MAX counted from the driven epoch start plus 3 and read 61 for the plan's 59-cycle path.
     - serious
     - Count plus 1, park loads left out, saturating at 255.
     - Top testbench, ``FIGURE reload_cycles``.
     - closed: RELOAD_MAX reads 60 (F3)
   * - I5
     - The switch epoch depended on the builder's latency, and a map completed 10 cycles before an epoch start could not raise ``ld_run`` one sample ahead.
     - serious
     - A partition switches at its first epoch start 32 samples or more after the last seed, and the map is complete within 512 cycles.
     - Top testbench, workload run (every result predicted) and new window after idle.
     - closed: every result of the workload run predicted (F3)
   * - I6
     - A front-end reset of two cycles lost one sample without a flag, and which sample became index 0 after each reset was not defined.
     - serious
     - Every front-end reset is a loss. The strobes and samples just after each reset's release are not taken, by a stated rule.
     - Top testbench, front-end reset and core reset runs.
     - closed: top bench reset run passes (F3)
   * - I7
     - Under result backpressure the outcome depended on an unstated queue depth and take rule.
     - serious
     - One shared queue of 32 records. Which cells are taken under backpressure is declared free, within stated invariants.
     - Top testbench, result backpressure run (invariants).
     - closed: top bench switch run, invariants (F3)
   * - I8
     - After a stopped burst, the order of leftover cells against new captures, and the cell that ``dmp_first`` marks, were undefined.
     - serious
     - Leftover cells first in their own order, then the new captures. ``dmp_first`` marks the first cell after each epoch start.
     - Partition testbench, overrun run.
     - closed: partition bench ready run passes (F1)
   * - I9
     - Loss outcomes were missing: cells still in shadows, a pending map, a loss before any sample, DECISIONS at the restart, and a hold that never ended.
     - minor
     - Every captured cell is dumped and decided, a loss drops any complete map, loss is armed by a first sample, the restart counts as a wrap, and the hold is released.
     - Top testbench, front-end reset run.
     - closed: top bench reset run passes (F3)
   * - I10
     - Park loads after a loss came at any k and overflowed RELOAD_MAX.
     - minor
     - Park loads are not counted, and the count saturates.
     - Top testbench, front-end reset run.
     - closed: top bench reset run passes (F3)
   * - I11
     - Unlisted register bits, writes to STATUS, a write meeting an increment, the STATUS sample cycle and a master re-raising ``reg_req`` early were undefined.
     - minor
     - Each is now defined.
     - Top testbench, register port run.
     - closed: top bench register run passes (F3)
   * - I12
     - A seed of +30 kHz with 15 bins of 2,040 Hz gave a bin frequency that aliased in the 16-bit result field.
     - minor
     - Valid seeds are bounded.
     - Interface specification, section Seeds (no test, a limit on the input).
     - closed: a limit on the input, stated in the interface specification
   * - I13
     - A code uncertainty of 1,023 half chips gave 2,048 cells on 2,046 phases, so one cell was searched twice.
     - minor
     - Valid seeds have at most 1,019. Larger values are documented as giving duplicates.
     - Interface specification, section Seeds (no test, a limit on the input).
     - closed: a limit on the input, stated in the interface specification
   * - I14
     - A sleeping partition's ``scan_en`` pin register sat behind the closed root gate, so the test enable never reached the gates.
     - minor
     - Clocks, resets, ``scan_en`` and ``scan_mode`` are not pin-registered.
     - Own script, scan shift simulation through every chain.
     - closed: scan shift passes on the partition (C8, C9) and on the top's final netlist of run T21
   * - I15
     - The root gate could close with the last cell still in the output register, so ``dmp_valid`` stayed high.
     - minor
     - The clock stops only once ``dmp_valid`` is low too.
     - Partition testbench, wake run.
     - closed: partition bench idle run passes (F1)
   * - I16
     - Whether a leftover cell could launch on the capture edge depended on unstated latencies, so the two sides could disagree on an overrun.
     - minor
     - ``dmp_ready`` rises only the cycle after the epoch start is driven, and the partition decides at the edge after its pin register.
     - Partition testbench, overrun run. Top testbench, result backpressure run.
     - closed: partition bench ready run and top switch run pass (F1, F3)

The same review found the field widths, frequency words, phase convention,
octant table, accumulator and LLR ranges, the normal reload and slew budgets,
the loss threshold, the dump hold-off, the sweep rule with few live blocks,
DECISIONS in normal running and the register handshake to hold.

Second review of the plan
=========================

A second review worked six more cases through the plan. They are listed
below against the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 25 22 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Window 1 leaves slot 40 of bank 0 rejected, window 2 never writes it, and window 3, of the same generation bit, reads the slot as already rejected and never searches it. A core reset alone does the same.
     - serious
     - Fixed by the bank clear of finding I1: each SPRT updater writes every word empty after the old window's last decision and after reset.
     - Top testbench switch and reset runs (F3).
     - closed
   * - S2
     - A seed's code phase applies at common sample 0 of the engine's epoch, which restarts after a core reset or a sample loss and is not visible at any port, so the navigation filter can't know the reference of a seed or a result.
     - serious
     - The front-end domain counts captured samples modulo 4,092 from the release of ``fe_rst_n``, untouched by core resets and gaps, and carries a mark for count 0 across with each sample. The core starts its common index only at a marked sample, so every common epoch starts at front-end count 0 and seed and result phases refer to a sample with count 0 (interface specification, sections Samples, Seeds, and Errors and resets).
     - Top testbench, ``+test=phase``: real satellites found after a core reset and after a stream gap, each followed by a wait for the next mark, scored against the model's cases. Top testbench resets and regs runs, with the stream driven by the front-end count.
     - closed: top bench phase run passes (F4)
   * - S3
     - With few live blocks, one block could be loaded into several lanes and the same samples counted twice or six times.
     - serious
     - Already handled: a lane takes only a live block that no other lane holds, and parks when none is left (interface specification, section Sweep and lane assignment).
     - Top testbench reset run, a window searched to its end with a block revisited (F3).
     - closed
   * - S4
     - A result stall shorter than an epoch delays a load past the start sample, so the lane starts with a stale phase or dumps an empty dwell.
     - serious
     - Already handled: a load is issued only while k is at most 5, and a lane whose load would be later keeps its block for one more full dwell.
     - Partition testbench loads run (F1). Top testbench switch run with a stall (F3).
     - closed
   * - S5
     - Lanes could not be parked in mid-dwell, so after a front-end reset old lanes dumped into the next window.
     - serious
     - Already handled: the load record has a park bit that stops a lane at once, the scheduler parks every active lane on a loss, and the partition clock runs until every shadow is sent.
     - Top testbench reset run (F3). Partition testbench loads run (F1).
     - closed
   * - S6
     - A sleeping partition whose root clock is stopped misses the epoch start of its switch and counts from a stale sample.
     - serious
     - Already handled: ld_run rises at least one sample period before the epoch start at which a sleeping partition is loaded.
     - Partition testbench idle run (F1).
     - closed

Findings of verification
========================

The project's own verification and the first whole sign-off run of the
routed top (run T8) found the cases below after the plan was fixed. They are
listed with the review findings because they bear on a bound of the
specification or on the design's behaviour.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 25 22 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - V1
     - When lanes give up blocks that are still live, each following load waits for the prefetch queue to be built again, and RELOAD_MAX reads up to 80 cycles against the specification's 60. Every load still arrives before its epoch start and every result matches the model.
     - moderate
     - None yet. The 60-cycle bound holds in the sustained workload (60 cycles). A fix would keep the prefetch queue across a give-up, which changes the scheduler.
     - Top testbench ``+test=sweep`` reports RELOAD_MAX (sign-off figure ``bench_max_reload_cycles``), but does not hold it to 60.
     - open
   * - V2
     - In gate-level simulation of the synthesized top with random initial register state (sign-off gatesim, seeds 2 and 3), a result (prn 1, phase 2309, generation 0) leaves the result port where the bench expects none, and the runs fail. The random start sets the synchronized reset low from the first instant, so it never falls, and a register behind a clock gate that stays closed in reset keeps its random state. A lane left in its dwell state dumps random accumulators at the window switch, and one cell is accepted. The RTL with random starts fails the same way on other seeds.
     - serious
     - RTL V11: every clock gate that clocks registers with a reset is held open while its reset is asserted (plan, section "RTL freeze"). The RTL then passes all seven top bench runs from all ones and from random seeds 1 to 12, and the synthesized netlist of run T8 with the lane change alone passes gatesim. The change reaches the partition, which is hardened again.
     - Sign-off gatesim on the synthesized and final netlists, top bench runs ``workload``, ``switch``, ``resets`` and ``sweep``. On RTL V12 (run T12's synthesized netlist, ``signoff run --only gatesim``) all seven runs pass from seeds 1 to 3 and from all ones.
     - closed: sign-off gate-level simulation of the synthesized and final netlists passes on run T21
   * - V3
     - A lane that the sweep rule gives its own block again was kept without a load, and each of its later dwells started at the ``g0`` of its last load. With six or fewer live blocks in a partition, as in every narrow window and at the end of every search, the code Doppler term was lost from the second dwell on. At +32.73 kHz the term reaches one quarter chip at E = 6, and the bench's results then differ from the model in all four partitions.
     - serious
     - RTL V13: while the scheduler serves a partition, its prefetch composes the record of every held block for the coming dwell, in cycles with no search result, and a lane given its own block again is loaded with it. A queue flush leaves these records in flight, and a change of the served partition drops them. RELOAD_MAX counts these loads.
     - Top testbench ``+test=drift`` (lanes given their own blocks at +-32.7 kHz, past E = 6), which fails on RTL V12 and passes on V13 with RELOAD_MAX at 60; the other seven runs pass with unchanged figures.
     - closed on the RTL; the top on it (run T21) is laid out, and its sign-off run fails on setup, hold at tt, the clocks group and one output's slew (``signoff/pending``)
