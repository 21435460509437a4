.. ============================================================================
.. integration.rst -- notes for the chip team taking rae_top
.. ============================================================================

===============================
Balmhorn-RAE integration notes
===============================

.. sectnum::

Block
=====

Balmhorn-RAE is delivered as one hard block, ``rae_top``, of
2,899.38 x 2,230.40 um in sky130hd. It contains four placed instances of the
hardened correlator partition ``rae_corr`` and six OpenRAM SRAMs, and it runs
at 75 MHz. Its ports, transfer rules and registers are given in the
Balmhorn-RAE interface specification, and its implementation in the
Balmhorn-RAE specification.

The outline is fixed at RTL freeze and is derived in the specification,
section "Floorplan". The partition passed its sign-off in runs C7 to C12
(SIGNOFF PASS). The current RTL is V15, and its top is run T26, whose
sign-off run fails on setup (-0.350 ns at ss), on the clock-pin slew of
one register and on the slew of one pin, so it is not signed off; no views
were written from it. The top on RTL V13, run T21, failed its sign-off as
well, and its views (run V2) describe that state. The top last
passed sign-off in run T18g, on RTL V12. The engineering change is not
signed off.

Views
=====

``make views`` writes the hand-off views of each level to
``build/rae_top/views/`` and ``build/rae_corr/views/``, and ``make signoff``
builds every level from a clean checkout. The views of the top are listed
below. Each corner is one of ``slow`` (ss, 1.60 V, 100 C, maximum RC),
``typical`` (tt, 1.80 V, 25 C) and ``fast`` (ff, 1.95 V, -40 C, minimum RC).

=========  ===========================  ==============================================
View       File                         Notes
=========  ===========================  ==============================================
GDS        ``rae_top.gds``              Partitions and SRAMs merged in
LEF        ``rae_top.lef``              Abstract, with obstructions on met1 to met5
Liberty    ``rae_top_CORNER.lib``       One per corner, timing model of the block in
                                        ``func``, with the SRAMs and partitions timed
Netlist    ``rae_top.v``                Final netlist, partitions as instances
SPEF       ``rae_top_CORNER.spef``      One per corner, extracted from the final
                                        layout
SDC        ``rae_top.sdc``              Mode ``func``
SDC        ``rae_top_shift.sdc``        Mode ``shift``
=========  ===========================  ==============================================

The Liberty and SDC views are written from the constraints of the mode that
was signed off, with ``scan_en`` and ``scan_mode`` held by case analysis.
The partitions' own views (``rae_corr.*``) are delivered beside the top's, for
flat timing. The partition's Liberty view is the one that the top reads in
both modes, so it is written with the scan ports free. The SRAMs have a
typical Liberty view only, so every timing arc that passes through a macro
rests on that view derated by 10% and is an estimate.

After the engineering change, the views are those of the change's database.
Its outline, pins and partitions are those of the signed-off block.

Clocks and resets
=================

The block needs the clocks and resets listed below.

============  ==================  ========================================================
Port          Frequency           Requirement
============  ==================  ========================================================
``clk``       75 MHz, 20 MHz      Core clock. 20 MHz in shift
``fe_clk``    16.368 MHz, 20 MHz  Front-end clock, asynchronous to ``clk``. 20 MHz in shift
``rst_n``     asynchronous        Core reset, active low
``fe_rst_n``  asynchronous        Front-end reset, active low
============  ==================  ========================================================

The chip's clocks must stay within the uncertainty that the specification
gives in section "Clocks, resets and modes", with which the block is timed. Each
reset may be asserted at any time and is released through a two-stage
synchronizer in its own domain. The behaviour of each reset alone is given in
the interface specification, section "Errors and resets". In test,
``scan_mode`` bypasses the synchronizers, so both resets must then be held
high by the tester.

Ports and budgets
=================

Port budgets count from the mean clock arrival at the block's port registers.
Every port is registered next to its pin. Each input is timed with a
``sky130_fd_sc_hd__buf_2`` driver, and each output with a 20 fF load. The
budgets are listed below by interface.

=================  =====  ========  ============  ============
Interface          Edge   Clock     Input delay   Output delay
=================  =====  ========  ============  ============
``smp_*``          west   fe_clk    24.0 ns
``seed_*``         west   clk       5.3 ns        5.3 ns
``res_*``          east   clk       6.0 ns        6.0 ns
``reg_*``          east   clk       6.7 ns        6.7 ns
``scan_*``         south  own       6.7 ns        6.7 ns
=================  =====  ========  ============  ============

The minimum input and output delay is 0 ns. The ready signals of the seed and
result links carry their link's budget. The register port's master sits
across the die, which its 6.7 ns budget allows for. The edge of every port,
clocks and resets included, is given in the interface specification, section
"Top-level ports".

The registers on the port paths are held to the sign-off's bound on clock
skew at port registers, so the chip can count every budget from one arrival
time per clock. Every budget applies in both modes. A scan port is timed
against the clock of its chain and is held to the register port's budget.

Power
=====

The block's grid has met4 straps 1.60 um wide, running north to south, and
met5 straps 3.20 um wide every 54.40 um for each net, running east to west.
The supply pins are the ends of the met5 straps at the west and east edges of
the block, and the chip's grid must join the block there. Their centres are
listed below, in micrometres from the block's south edge.

======  =====  ==========  ============================  ======
Net     Layer  Width (um)  Centre y (um)                 Straps
======  =====  ==========  ============================  ======
VSS     met5   3.20        27.2 + 54.4 k, k = 0 to 40    41
VDD     met5   3.20        54.4 + 54.4 k, k = 0 to 39    40
======  =====  ==========  ============================  ======

The block routes signals on met1 to met5 and obstructs these layers over its
whole area, so no chip wiring may cross it.

The block's static drop is at most 3% of the supply, counted from the met5
strap ends, and is split between the partitions (1%) and the top (2%) as the
specification gives in section "Power". The chip's own drop up to the strap
ends is outside this budget and must be met by the chip's grid.

Partitions
==========

The four partitions are placed by fixed origin as listed below. Coordinates
are as placed by ``flow/rae_top/floorplan.tcl``, at the lower-left corner of
each instance, in micrometres from the block's south-west corner. The
partition is a 628.32 um square, derived in the specification, section
"Floorplan".

============  ========  ===================  ===========
Instance      Place     Origin (x, y)        Orientation
============  ========  ===================  ===========
``u_corr0``   NW        0, 1,602.08          MY
``u_corr1``   NE        2,271.06, 1,602.08   R0
``u_corr2``   SW        0, 943.84            MY
``u_corr3``   SE        2,271.06, 943.84     R0
============  ========  ===================  ===========

The west instances are mirrored so that the partition's one pin plan faces
the central spine from both columns. The two partitions of a column are
29.92 um apart.

Scan
====

The block has 25 scan chains on ``scan_in[24:0]`` and ``scan_out[24:0]``.
Chains 0 to 23 are clocked by ``clk`` and chain 24 by ``fe_clk``. Their
composition is given in the interface specification, section "Top-level
ports", and their lengths in the specification, section "Scan". The longest
holds 1,111 flip-flops on the final netlist of run T21.

Shift runs at 20 MHz on both clocks with ``scan_en`` and ``scan_mode`` at 1,
which opens every clock gate. Lockup latches inside the block join the top's
tree and each partition's tree. A chip that concatenates chains of different
clocks must add its own lockup latch between them. Only the modes ``func`` and
``shift`` are timed.

Timing exceptions
=================

The block's constraints contain the exceptions listed below, each with its
reason in the SDC. No clock groups are set between ``clk`` and ``fe_clk``,
because they would remove the bound on the crossing.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Paths
     - Constraint
     - Reason
   * - ``fe_clk`` pin registers (sample and toggle) to their first ``clk``
       registers
     - ``set_max_delay -ignore_clock_latency`` of one ``clk`` period and
       ``set_false_path -hold``
     - The sample is held for 244 ns and read only after the synchronized
       toggle changes (specification, section "Clocks, resets and modes")
   * - ``rst_n`` and ``fe_rst_n`` to their synchronizers
     - ``set_max_delay`` of one period of the synchronizer's clock and
       ``set_false_path -hold``
     - Assertion is asynchronous, and release is synchronized inside
   * - ``scan_en`` and ``scan_mode``
     - ``set_case_analysis``, 0 in ``func`` and 1 in ``shift``
     - Static within each mode

Limits on the environment
=========================

The block was designed for the following conditions, which the chip must
keep.

* ``clk`` runs at 75 MHz, and never below 73.1 MHz, the lowest frequency at
  which the latest load still slews and fills before the start sample: a
  load leaves the scheduler up to 13 cycles after the sample with k = 5
  reaches it, the lane is ready 1,040 cycles after the load leaves (the
  partition's input register, the restart, a slew of up to 1,022 chips and
  the fill), and with one cycle of margin and one of
  synchronizer uncertainty these 1,055 cycles must fit within 59 sample
  periods (14.42 us) and the 2 cycles of the sample path.
* The duty cycle of ``clk`` is 45% to 55%. Each SRAM read runs in the low
  phase, from the falling edge to the next rising edge, and the
  specification's estimate leaves about 5 ns of the 6.67 ns unused. A duty
  cycle of 55% (low for 6.00 ns) takes 0.67 ns of it.
* The supply at the met5 strap ends is the chip grid's nominal, since the
  block's 3% budget starts there.
* The front end drives one sample every four ``fe_clk`` cycles, as the
  interface specification gives in section "Samples". The idle power limit
  holds with samples running.
