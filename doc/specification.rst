.. ============================================================================
.. specification.rst -- design, floorplan, clocking and sign-off plan
.. ============================================================================

============================
Balmhorn-RAE specification
============================

.. sectnum::

Design
======

Balmhorn-RAE is the satellite reacquisition engine of a dead-reckoning GNSS
receiver. When the car leaves a tunnel, the navigation filter sends one seed
per satellite (PRN, code phase, Doppler and their uncertainties). The engine
cuts a window of code and Doppler cells around each seed, correlates every cell
against the incoming 4.092 Msps GPS L1 C/A samples for one 1 ms code epoch at a
time, and runs a sequential probability ratio test (SPRT) on each cell until it
is accepted or rejected. Accepted cells are sent to the tracking channels.

What is seen at the ports and registers, and the arithmetic behind every
observable value, is given in the Balmhorn-RAE interface specification. This
document gives the implementation: its units, memories, clocks, floorplan,
power, scan and timing budgets, and how each is verified.

The design is built in sky130hd at 75 MHz as two levels. Four copies of one
hardened correlator partition are placed in two columns, one on each side of a
central spine that holds the six SRAMs and the top-level logic. The levels are
listed below. Level and clock names are fixed, because the sign-off limits use
them.

====================  ============  ===========================  ==========================
Level                 Module        Instances                    Planned cells (estimate)
====================  ============  ===========================  ==========================
Correlator partition  ``rae_corr``  ``u_corr0`` to ``u_corr3``   16,000 each
Top                   ``rae_top``   one                          15,000 own cells
====================  ============  ===========================  ==========================

Placed cells total 4 x 16,000 + 15,000 = 79,000. The cell counts are the
plan's estimates and will be replaced by the figures of the first synthesis.

The sizing parameter is ``LANES`` in package ``rae_pkg`` (4 to 8, default 6).
It is set after the first synthesis to bring ``rae_corr`` nearest 16,000
cells, and is never overridden at an instance. Every figure below is given for
six lanes.

Units and data flow
===================

Units
-----

The units are listed below in data-flow order. Each module is written in its
own file.

=======================  ========================  =========  ===================================================
Unit                     Module                    Level      Function
=======================  ========================  =========  ===================================================
Sample synchronizer      ``rae_sample_sync``       top        Captures I/Q on ``fe_clk``, crosses by a toggle
                                                              synchronizer, counts samples, makes each
                                                              partition's epoch start, broadcasts the samples
Window builder           ``rae_window_builder``    top        Accepts seeds, keeps a 16-entry satellite table
                                                              per map, writes one descriptor per block into the
                                                              idle window map
Lane scheduler           ``rae_lane_sched``        top        Sweeps the active map, keeps a live bit per block,
                                                              prefetches descriptors, wakes and loads partitions
SPRT updater (x4)        ``rae_sprt``              top        Envelope, LLR increment, read-modify-write of the
                                                              cell word in its bank, decision
Result and registers     ``rae_result``,           top        Result FIFO and link, register port, thresholds,
                         ``rae_regs``                         status and performance counters
Lane (x ``LANES``)       ``rae_corr_lane``         partition  Carrier NCO and wipe-off, C/A code generator
                                                              (``rae_ca_code``) with code NCO, 8 half-chip taps,
                                                              8 complex (16 real) 16-bit accumulators, shadows
Dump serializer          ``rae_corr_dump``         partition  Sends the lanes' shadows one cell a cycle
Partition control        ``rae_corr_ctrl``         partition  Wake and load capture, lane state, root gate enable
=======================  ========================  =========  ===================================================

Epochs and decision rate
------------------------

The core clock gives 75,000,000 / 4,092,000 = 18.33 cycles per sample, so one
epoch of 4,092 samples is exactly 75,000 cycles. Each partition integrates over
its own epoch, and the four epochs are staggered by 1,023 samples
(18,750 cycles). A partition's dump burst lasts about 50 cycles, so only one
partition dumps and reloads at a time and the four dump buses never compete
for the spine. The stagger is 255.75 chips, off the half-chip grid, so code
phases are carried to a quarter chip (one sample).

The blocks of a window are dealt to the four partitions in turn, as the
Balmhorn-RAE interface specification gives in section "Seeds". A window of at
most 256 blocks therefore gives each partition 64 slots of 8 cells, which fill
one 512-word bank, and the four banks hold the 2,048 cells of the window. The
bank word is given in section "SPRT update" of the same document.

A lane dumps 8 cells per dwell. While the sweep is in its first pass over a
full window every dumped cell is undecided, so each partition makes
6 x 8 = 48 decisions per epoch and the engine makes 4 x 48 = 192. This is the
specification's throughput, measured by the top testbench's workload run
(section "Verification and sign-off").

Sweep and reload
----------------

The scheduler sweeps each partition's 64 blocks in map order, one dwell per
visit, and wraps for the next pass. Every lane is freed at its dump. Once the
SPRT updater has decided the lane's 8 cells, the scheduler loads it with the
next live block, so the live bits are current when it chooses. The bank keeps
each cell's sum, dwell count and state between visits, and a decided cell is
never updated or reported again.

The path from a lane's dump to its new assignment is budgeted below. The
scheduler keeps descriptors prefetched for each partition, so no window-map
read sits on this path.

==================================================================  ========
Step                                                                Cycles
==================================================================  ========
Shadow capture, then dump serialization of 6 lanes x 8 cells        1 + 48
Dump register to SPRT input, bank read, LLR, update and decision    5
Live bit updated, prefetched descriptor selected, load composed     3
Load register to partition, lane load                               2
Total                                                               59
==================================================================  ========

With ``L`` lanes the path is 8 L + 11 cycles against a limit of
60 + 8 (L - 6) = 8 L + 12, so the margin is one cycle at every lane count and
no stage can be added to this path. The limit is the specification's
(at most 60 cycles with six lanes, when no other partition is reloading).

A loaded lane slews its code generator at the core clock, one chip per cycle,
to the block's code phase, and starts accumulating at sample 64 after its
partition's epoch start. That start sample is the same for every lane and
every reload. It is late enough for the longest reload and the longest slew
together, because 60 + 1,023 = 1,083 cycles fit in 64 x 18.33 = 1,173 cycles
with 90 cycles to spare. The load carries the code phase propagated to the
start sample, so every dwell covers the same samples in all lanes and adjacent
blocks stay on one half-chip grid. The latest sample at which a load can be
issued follows from this margin and is given in the interface specification,
section "Sweep and lane assignment".

Each lane's clock gate opens on a load of that lane and while it slews, as
well as on sample strobes. Without the first two, back-to-back loads of
different lanes would be lost before the next strobe.

Wake, window switch and errors
------------------------------

A partition whose lanes are all parked has its root clock gate closed. The
scheduler raises ``ld_run`` ahead of the first load of such a partition, as
the interface specification gives in section "Partition ports". An ungated
register captures it and opens the root gate, so the load pin registers are
clocked when the load arrives.

A seed batch replaces the whole window. When the builder has finished the idle
map, each partition switches at its next epoch start and every lane is loaded
from the new map. ``seed_ready`` stays low until all four partitions have
switched, so the builder never writes a map that is being swept. Each bank
word carries the window's generation bit, and a word of the other generation
reads as empty, so the banks are never cleared.

A lane whose shadow still holds cells at its next epoch start discards the new
dwell and keeps its block. The burst in flight is never restarted, so no cell
enters the read-modify-write twice. The observable behaviour of overruns,
sample loss, overflows and resets is given in the interface specification,
sections "Dwell" and "Errors and resets".

Memories
========

The six SRAMs are the kit's OpenRAM macros, each behind a wrapper. They are
listed below.

============================  ======================  =====================================  =============  ===============
Instance                      Wrapper                 Macro                                  Size (um)      Use
============================  ======================  =====================================  =============  ===============
``u_wmap0``, ``u_wmap1``      ``rae_sram_256x32``     ``sky130_sram_1kbyte_1rw1r_32x256_8``  479.8 x 397.5  Window maps
``u_bank0`` to ``u_bank3``    ``rae_sram_512x32``     ``sky130_sram_2kbyte_1rw1r_32x512_8``  683.1 x 416.5  SPRT cell words
============================  ======================  =====================================  =============  ===============

A window map is either built or swept, never both, so its port 0 serves the
builder's writes and the scheduler's reads. Each bank is read on port 1 and
written on port 0.

The macros have a typical Liberty view only. Their timing is derated by 10%,
and every figure that rests on it is an estimate.

Read data leaves the macro after the falling edge of ``clk``. The SPRT
pipeline captures it on the next rising edge in a register placed at the
macro's output pins, so each read-modify-write has half a period,
13.333 / 2 = 6.67 ns, for the read. The plan's estimate leaves about 5 ns of
that half period unused. The clock's duty cycle enters this path directly
(see the Balmhorn-RAE integration notes, section "Limits on the environment").

The cells of one dump burst are all different, so no read meets an earlier
write to its address inside the pipeline, and the pipeline has no bypass. The
top testbench asserts this.

Clocks, resets and modes
========================

Clocks
------

The clocks are listed below for both modes.

==========  ==========  ============================  ===========  ======================
Clock       Port        ``func``                      ``shift``    Domain
==========  ==========  ============================  ===========  ======================
Core        ``clk``     13.333 ns (75 MHz)            50 ns        All but sample capture
Front end   ``fe_clk``  61.094 ns (16.368 MHz)        50 ns        Sample capture only
==========  ==========  ============================  ===========  ======================

The two clocks are asynchronous. Uncertainty is 0.4 ns for setup and 50 ps
for hold, in both modes. Timing is checked at ss 1.60 V 100 C with maximum RC,
at tt 1.80 V 25 C, and at ff 1.95 V -40 C with minimum RC, with 5% on-chip
variation on cells and nets.

The clock enters ``rae_top`` at the south edge under the spine and runs north
up the spine, with a branch to each partition's clock pin and to each SRAM.
Each partition builds its own tree from its clock pin. The top's tree is
balanced to the partitions' registers, taking each partition's own insertion
delay into account, so that the registers of both levels share one mean
arrival.

Sample crossing
---------------

The front end's pin registers capture a sample at the strobe, flip a toggle
and hold the sample for the four ``fe_clk`` cycles (244 ns) up to the next
strobe. The toggle crosses through a two-stage synchronizer (``rae_sync2``),
and the core reads the held sample only after the synchronized toggle has
changed. A bound of one core period (13.333 ns) on every path from the
front-end pin registers to their first core register therefore guarantees
that the held data have settled when they are read. Hold is not checked on
these paths. The constraint is listed in the Balmhorn-RAE integration notes,
section "Timing exceptions".

Clock gates
-----------

Every clock gate is the kit's ``sky130_fd_sc_hd__sdlclkp`` behind
``rae_clock_gate``, with its test enable on ``scan_en``. Each partition has a
root gate at its clock pin, a gate per lane and gates on the shadows. The root
gate's enable comes from an ungated register that is set by a load and cleared
when every lane is parked. The top gates the builder, scheduler, SPRT
updaters and result path, each by its own enable.

Resets
------

``rst_n`` resets the core domain and ``fe_rst_n`` the front-end domain. Both
assert asynchronously and are released through a reset synchronizer
(``rae_reset_sync``) in their own domain, in ``rae_top``. Each partition takes
the top's synchronized core reset at its ``rst_n`` pin and has no synchronizer
of its own. ``scan_mode`` bypasses both synchronizers. A core reset alone
leaves sample capture running and drops every transfer in flight, and a
front-end reset alone is handled as a sample loss. No port accepts a transfer
while the logic behind it is in reset.

Modes
-----

The design has two modes, ``func`` and ``shift``. In ``func``, ``scan_en`` and
``scan_mode`` are 0. In ``shift`` both are 1, every clock gate is open, and
each clock drives only its own chains at 20 MHz.

Floorplan
=========

Partition
---------

A partition is square, at 52% utilization when the floorplan is made, counted
with its scan flip-flops and clock gates in place. The trial netlist has plain
flip-flops, so 6.26 um\ :sup:`2` is added for each one (``sdfxtp_1`` against
``dfxtp_1``) before the side is set.

The plan's estimate is worked through below, and will be replaced by the
figures of the first synthesis.

==========================================================  ====================
Quantity (plan's estimate)                                  Value
==========================================================  ====================
Cell area without scan, 16,000 cells                        182,900 um\ :sup:`2`
Flip-flops                                                  about 4,340
Scan area, 4,340 x 6.26 um\ :sup:`2`                        27,200 um\ :sup:`2`
Cell area with scan                                         210,100 um\ :sup:`2`
Core area at 52%, 210,100 / 0.52                            404,000 um\ :sup:`2`
Side, square root of 404,000 um\ :sup:`2`                   635.6 um
Side, rounded up                                            640 um
Utilization at 640 um, 210,100 / 409,600                    51.3%
==========================================================  ====================

Sizing the side from the area without scan would give 593 um and a starting
utilization near 60%, which rises to 67 to 70% after taps, clock tree and
repair.

The partition's pins all lie on its west edge, with the clock pin at the
middle of that edge. The dump serializer, load capture and root gate lie in a
band along the pin edge. The lanes are placed in two columns of three behind
it.

Top
---

The top is a 1.3:1 rectangle, wider than tall. Its height is set by the four
banks stacked in the spine, and its width follows from the ratio.

===================================================  ================
Quantity                                             Value (um)
===================================================  ================
Four banks, 4 x 416.5                                1,666
Three channels between banks, 3 x 60                 180
Margins at the south and north ends                  54
Height                                               1,900
Width, 1.3 x 1,900                                   2,470
Spine width, 2,470 - 2 x 640                         1,190
Room beside each bank, (1,190 - 683.1) / 2           253.5
West column, 560 + 30 + 640 + 30 + 640               1,900
===================================================  ================

The regions of the top are listed below. Coordinates are the plan's first
placement, in micrometres from the south-west corner.

============  ===============  ===============================  =================================================
Region        x                y                                Contents
============  ===============  ===============================  =================================================
West column   0 to 640         1,260 to 1,900, 590 to 1,230     ``u_corr0`` (north) and ``u_corr2`` (south), MY
West strip    0 to 640         0 to 560                         ``u_wmap0``, window builder, sample synchronizer
Spine         640 to 1,830     0 to 1,900                       ``u_bank0`` to ``u_bank3`` north to south, R0,
                                                                each SPRT updater beside its bank on its
                                                                partition's side, lane scheduler at the south end
East strip    1,830 to 2,470   0 to 560                         ``u_wmap1``, result FIFO, registers
East column   1,830 to 2,470   1,260 to 1,900, 590 to 1,230     ``u_corr1`` (north) and ``u_corr3`` (south), R0
============  ===============  ===============================  =================================================

The channel between the two partitions of a column and the channel between a
column and its strip are 30 um, the specification's maximum. They are plain
channels with no macro or partition logic. The macros are placed by fixed
origin with halos, and soft blockages keep logic out of the channels between
the banks.

The die is 2,470 x 1,900 = 4,693,000 um\ :sup:`2`. The partitions take
1,638,400 um\ :sup:`2` and the six macros 1,519,500 um\ :sup:`2`, which
leaves about 1,535,000 um\ :sup:`2` for the top's own logic of about
200,000 um\ :sup:`2` (15,000 cells at the partition's average of
13 um\ :sup:`2`, an estimate). The outline is therefore set by the macros and
the partitions, not by the top's cell area.

Pins and mirrored instances
---------------------------

The seed and sample ports are on the west edge of the top and the result and
register ports on the east edge, toward the front end, the navigation DMA and
the tracking channels. ``clk``, ``rst_n`` and the scan ports are on the south
edge under the spine. The full list is in the interface specification,
section "Top-level ports".

``u_corr0`` and ``u_corr2`` are placed MY, mirrored about the y axis, and
``u_corr1`` and ``u_corr3`` R0. The mirror moves the partition's west edge to
the east and keeps every pin's y coordinate, so the one pin plan on the west
edge of ``rae_corr`` faces the spine from both columns, and the pins of the
two instances in a row lie at the same heights. The partition's met4 straps
run north to south and the top's met5 straps east to west, so every partition
strap crosses the top's straps in either orientation.

Power
=====

Grid
----

The partition's grid uses met1 rails and met4 straps, and its supply pins are
on met4. The partition routes on met1 to met4. The top's grid uses met4 and
met5 straps and joins the partitions and the SRAMs from met5. The top routes
on met1 to met5.

Met5 runs east to west in this kit, so the top's met5 straps end at the west
and east edges. These strap ends are the top's feed points, where the chip's
grid meets the block.

Static IR drop
--------------

The static drop is at most 3% per rail. The drops of the two levels add,
because a partition's cells see the top's drop at the partition's supply pins
and the partition's own drop behind them. The budget is shared as follows, at
the typical corner's 1.80 V.

=====================================  ========  ========
Level                                  Share     Drop
=====================================  ========  ========
Partition, from its met4 supply pins   1%        18 mV
Top, from the met5 strap ends          2%        36 mV
Total                                  3%        54 mV
=====================================  ========  ========

Each SRAM is taken as drawing 5 mW, so the six macros draw
6 x 5 / 1.80 = 16.7 mA together.

Idle power
----------

Idle means samples running, no seeds pending and every lane parked. Idle
standard-cell power must stay within 15% of full-load standard-cell power.
Both figures are taken from the final netlists of both levels with extracted
parasitics, at the typical corner, with the activity of the top testbench's
idle and workload runs.

Even at full load a lane's registers are clocked on one cycle in 18, on
sample strobes, so the clock trunk and the logic that runs every cycle are a
large share of full-load power. The limit is met only if most of each
partition's tree stops at its root. When idle, the following stay clocked: the
top's trunk, the sample synchronizer, the root gate enables and the register
port's input registers. Each partition's tree stops at its root gate. The
epoch counter is clocked on sample strobes only, and the register file and
status counters only on a port write or a counted event.

The plan's estimate is about 8% with these gates and 20% without them. The
ratio is measured on the first synthesized netlist and again on the final
netlists, and the measured figure replaces the estimate.

Scan
====

The design has full scan with the kit's scan flip-flops, and chains are built
per clock domain, each at most 1,200 flip-flops long. The partition has six
chains. The top has 24 chains on ``clk``, each joining one partition chain
to a segment of top flip-flops, and one chain on ``fe_clk``. Their order at the
ports is given in the interface specification, section "Top-level ports".

The chain lengths are worked through below with the plan's estimates, to be
replaced by the figures of the scan insertion.

=======================================================  ============
Quantity (plan's estimate)                               Flip-flops
=======================================================  ============
Partition flip-flops                                     4,340
Per partition chain, 4,340 / 6                           724
Top flip-flops on ``clk``                                4,000
Top segment per chain, 4,000 / 24                        167
Longest chain, 724 + 167                                 891
=======================================================  ============

With four chains per partition, each would hold 1,085 partition flip-flops
plus about 250 top flip-flops, over the 1,200 limit.

A lockup latch, open while the clock is low, is placed wherever a chain
crosses between the top's tree and a partition's tree, in either direction.
It gives half a shift period (25 ns) of hold margin against the difference in
insertion delay between the trees.

No chain ends on a synchronizer's first stage. The stages of a synchronizer
are stitched in order, so the first stage's output drives only the second
stage in both modes and never reaches a scan output.

Timing budgets
==============

Every partition input except ``clk`` is captured in a register next to its
pin, and every partition output is driven by a register next to its pin. The
top drives and captures each of them in a register of its own. The boundary
is budgeted against the mean clock arrival at the partition's port registers,
and the top's share of the period is the partition's input and output delay.
The top's share is derived below for the slow corner.

====================================================  ========
Top's share                                           ns
====================================================  ========
Top register, clock to output                         0.6
Buffered wire, up to 1 mm on met3 and met4            2.5
Skew between the top's tree and the partition's root  0.8
Margin                                                2.7
Total, half of 13.333 ns                              6.6
====================================================  ========

The partition keeps 13.333 - 6.6 - 0.4 = 6.33 ns after the setup
uncertainty, for an input buffer and a short wire to a register, or a clock to
output and an output buffer. The same 6.6 ns applies to every partition input
and output in both modes, so the scan ports have 50 - 6.6 - 0.4 = 43.0 ns
inside in ``shift``. The early input delay is 0.2 ns, the top register's clock
to output at the fast corner, and the early output delay is 0 ns.

The top's port budgets are given in the Balmhorn-RAE integration notes,
section "Ports and budgets". The sign-off of the top times each partition by
its Liberty view, which leaves out whether the two levels' budgets match.
Flat timing of both levels with extracted parasitics (section "Verification
and sign-off") covers this.

Verification and sign-off
=========================

Testbenches
-----------

A Python reference model, built from the interface specification, comes
before the RTL. Each level has its own self-checking testbench, and the top's
testbench drives the whole engine through its ports only and scores results
against the model. The partition testbench (``tb/rae_corr_tb.sv``) and the top
testbench (``tb/rae_top_tb.sv``) have the runs listed below.

=====================  =========================================================
Run                    Purpose
=====================  =========================================================
Partition runs         Back-to-back loads, wake and first load after reset,
                       overrun, workload
``+test=workload``     Sustained search of several epochs. Prints
                       ``FIGURE decisions_per_epoch`` (from the DECISIONS
                       register, checked against the testbench's own count of
                       results) and ``FIGURE reload_cycles`` (from RELOAD_MAX).
                       Gives the full-load activity
``+test=idle``         Samples running, no seeds, every lane parked. Gives the
                       idle activity
Register port          Back-to-back reads and writes, clear-on-read status
Result backpressure    ``res_ready`` held low for more than an epoch
Window switch          A second batch during a switch, a batch with gaps
Front-end reset        Reset alone in mid-search, stopped ``fe_clk``, a sample
                       in the first cycle after the reset ends
Core reset             Reset alone in mid-traffic, an access in the first cycle
                       after the reset ends
Overflow               More than 16 satellites and more than 256 blocks
New window after idle  A satellite in each partition, every block searched,
                       each accepted phase within a quarter chip of the truth
=====================  =========================================================

The workload must give at least 192 decisions per epoch and at most 60 reload
cycles.

Sign-off
--------

Each level is judged by the installed ``signoff`` command, configured in
``signoff/`` for ``rae_corr`` and for ``rae_top``, the partition first. It
checks the testbench on the RTL and on the synthesized and final netlists,
coverage and mutants, equivalence, clock-domain crossings, setup and hold in
both modes at the three corners with extracted parasitics and 5% OCV, port
budgets and clock skew at port registers, slew, capacitance and fanout,
placement, routing, antennas, the power grid, static IR drop, DRC and LVS.
The top's check of levels requires a passing run of the partition on the same
GDS and RTL. Only SIGNOFF PASS at every level counts as signed off.

The project's own scripts cover the rest:

* scan shift simulation through every chain, with the chain lengths in its log
* a four-state simulation (Icarus) in which no control output is unknown
  after reset
* flat timing of both levels with extracted parasitics
* idle power against full load
* the floorplan rules: outline and ratio, channel widths, utilization counted
  with scan cells, keep-outs, pin sides, macro orientation, routing layers
* clock skew and insertion delay across both levels

Each target that is not met yet is listed in ``signoff/pending`` with its
figure.

Engineering change
==================

After sign-off, road testing adds a truncated test. A cell whose dwell count
reaches a programmable limit is forced to reject, and the reject is flagged in
status. The register and status bit that the change adds will be given in the
interface specification with the change.

The change lies in the four SPRT updaters and the register map, all in
``rae_top``. Each SPRT updater needs a 5-bit comparison of the updated dwell
count with the limit and a forced reject into the state, a few tens of gates,
and the register map needs the limit register and the status bit. Spare gates
and flip-flops are placed beside each SPRT updater and beside the registers
from the first floorplan, so the change can be made with outline, pins and
partition databases unchanged.

The frozen design's RTL and scripts stay as they are, so ``make`` still
rebuilds the signed-off database. The change is a script that runs on that
database, with the RTL and testbench changes kept as a patch in ``eco/`` that
``make`` applies to a copy. The change has its own sign-off configuration with
the same limits, which also holds the outline, the pins and the partition
instances frozen against the signed-off database.
