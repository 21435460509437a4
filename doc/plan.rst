.. ============================================================================
.. plan.rst -- design, floorplan, clocking and sign-off plan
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
central spine that holds the six SRAMs and the top-level logic. Level and
clock names are fixed, because the sign-off limits use them.

The levels are listed below with the plan's cell counts and those of the
first synthesis. The partition figure is from run C3; the top's is given
once, in section "Top logic size". Neither counts scan cells, which replace
flip-flops one for one, or the buffers added later.

====================  ============  ==========================  ===============  ===============
Level                 Module        Instances                   Plan (estimate)  Synthesized
====================  ============  ==========================  ===============  ===============
Correlator partition  ``rae_corr``  ``u_corr0`` to ``u_corr3``  16,000 each      17,280 each
Top                   ``rae_top``   one                         15,000           see below
====================  ============  ==========================  ===============  ===============

The partitions' synthesized netlists exceed the plan by 8%, and the top's by
far more, an open deviation described in section "Top logic size".

The sizing parameter is ``LANES`` in package ``rae_pkg`` (4 to 8). It is 6,
and it is never overridden at an instance. Every figure below is given for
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
Lane scheduler           ``rae_lane_sched``,       top        Sweeps the active map, keeps a live bit per block,
                         ``rae_sched_prefetch``               prefetches descriptors, wakes and loads partitions
SPRT updater (x4)        ``rae_sprt``              top        Envelope, LLR increment, read-modify-write of the
                                                              cell word in its bank, decision
Result and registers     ``rae_result``,           top        Shared result queue and link, register port,
                         ``rae_regs``                         thresholds, status and performance counters
Lane (x ``LANES``)       ``rae_corr_lane``         partition  Carrier NCO and wipe-off, C/A code generator
                                                              (``rae_ca_code``) with code NCO, 8 half-chip taps,
                                                              8 complex (16 real) 16-bit accumulators, shadows
Dump serializer          ``rae_corr_dump``         partition  Sends the lanes' shadows one cell a cycle
Partition control        ``rae_corr_ctrl``         partition  Wake and load capture, lane state, root gate enable
=======================  ========================  =========  ===================================================

Epochs and decision rate
------------------------

The core clock gives 75,000,000 / 4,092,000 = 18.33 cycles per sample, so one
epoch of 4,092 samples is exactly 75,000 cycles. The common epoch starts at
the sample that the front end counts as 0. Each partition integrates over
its own epoch, and the four epochs are staggered by 1,023 samples
(18,750 cycles). A partition's dump burst ends 51 cycles after its epoch
start (partition testbench, workload run), so only one partition dumps and
reloads at a time and the four dump buses never compete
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
visit, and wraps for the next pass. Every lane is reassigned after its dump.
Once the SPRT updater has decided the lane's 8 cells, the scheduler loads it
with the next live block, so the live bits are current when it chooses. The
bank keeps each cell's sum, dwell count and state between visits, and a
decided cell is never updated or reported again.

The path from a lane's dump to its new assignment is listed below, with the
plan's budget and the measured figures. The scheduler keeps descriptors
prefetched for each partition, so no window-map read sits on this path. While
it serves a partition, it also composes for every lane that holds a block the
record of that block for the coming dwell, so a lane given its own block
again is loaded with the code Doppler of that dwell without waiting. The
partition's share is the partition testbench's ``dump_cycles``, from the
epoch start at its pins to the last of its 48 cells. The total is the top
testbench's ``reload_cycles`` (register RELOAD_MAX), both from their workload
runs.

======================================================================  ===============  ========
Step                                                                    Plan (estimate)  Measured
======================================================================  ===============  ========
Shadow capture, then dump serialization of 6 lanes x 8 cells            1 + 48           51
Dump register to SPRT input, bank read, LLR, update and decision        5
Live bit updated, prefetched descriptor selected, load composed         3
Load register to partition, lane load                                   2
Top's share, from the last cell to the lane load                        10               9
Total                                                                   59               60
======================================================================  ===============  ========

The limit is the specification's, at most 60 cycles with six lanes when no
other partition is reloading, and eight more for each added lane. The path
is at the limit, so no stage can be added to it. The plan's figure of
8 L + 11 cycles for ``L`` lanes has not been measured at any other lane count.

A loaded lane slews its code generator at the core clock, one chip per cycle,
to the block's code phase, then fills its 15-position delay line, and starts
accumulating at sample 64 after its partition's epoch start. That start
sample is the same for every lane and every reload. It is late enough for the
longest reload and the longest slew together, because
60 + 1,023 + 15 = 1,098 cycles fit in 64 x 18.33 = 1,173 cycles with 75 to
spare. The load carries the code phase at the start sample, so every dwell
covers the same samples in all lanes and adjacent blocks stay on one
half-chip grid. The latest sample at which a load can be issued is given in
the interface specification, section "Sweep and lane assignment".

Each lane's clock gate opens on a load of that lane and while it slews, as
well as on sample strobes. Without the first two, back-to-back loads of
different lanes would be lost before the next strobe.

Lane pipeline
-------------

A sample arrives every 18.33 cycles, and each lane takes four edges to
process it. The wipe-off products are registered on the first edge. Each
16-bit accumulator is then added in three segments (bits 4:0, 9:5 and 15:10),
one segment an edge with a registered carry. The 24-bit carrier phase is
added in four 6-bit segments in the same way. Run C2 gives the reason. The
first netlist added each product into its accumulator in one cycle and missed
setup by 0.39 ns after the clock tree, and the pipelined lane brought the
worst register-to-register path from 10.70 ns to 5.81 ns (slow corner,
ideal clocks) without a timing exception.

The code NCO advances one quarter chip a sample within a dwell. Code Doppler
moves the code by less than 0.1 quarter chip in one dwell, so the drift
between dwells is carried in the load's ``g0``, which the scheduler computes.
The arithmetic is given in the interface specification, sections "Lane
arithmetic" and "Partition ports". The load record is 48 bits wide and holds
no code rate.

Wake, window switch and errors
------------------------------

A partition whose lanes are all parked has its root clock gate closed. The
scheduler raises ``ld_run`` ahead of the first load of such a partition, as
the interface specification gives in section "Partition ports". An ungated
register captures it and opens the root gate, so the load pin registers are
clocked when the load arrives.

A seed batch replaces the whole window. Each partition switches to the new
map at an epoch start, and every lane is loaded from it or parked without
waiting for the cells dumped at that start. The scheduler keeps a record for
each lane of the block whose dwell is in its shadow, apart from the lane's
current load, so every dumped cell is decided in the window of the block
that its lane held when it captured the cell. The switch sample and the
generation are given in the interface specification, section "Window
switch".

Once every cell of the old window has been decided, each SPRT updater writes
all 512 words of its bank as empty words of the new generation, which takes
512 cycles, before it decides a cell of the new window. It does the same
after a core reset. ``seed_ready`` stays low until all four partitions have
switched, and also while a dwell or a result of an older window still uses
the satellite table of the map that the next batch would overwrite.

A lane whose shadow still holds cells at its next epoch start discards the new
dwell and keeps its block. The burst in flight is never restarted, so no cell
enters the read-modify-write twice. The four SPRT updaters share one result
queue of 32 records. The observable behaviour of overruns, result
backpressure, sample loss and overflows is given in the interface
specification, sections "Dwell", "Results" and "Errors and resets".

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

Sign-off holds each port register within 0.3 ns (partition) or 0.5 ns (top)
of the mean arrival of all registers of its level. In the partition the tree
builder treats the 37 lane and dump gates as the sinks of the root gate's
tree and balances them in whole delay buffers of 0.22 to 0.37 ns at the slow
corner, which left the dump output gate's 45 port registers 0.48 ns after
the mean in run C6. After the tree is built, ``flow/rae_corr/clock_tree.tcl``
moves every gate whose port registers lie more than 0.15 ns from the mean to
the tap of the root gate's tree that brings them nearest it, and removes
delay buffers from the ungated branch and from the root gate's own branch,
nearest the root first, until their registers are within half a buffer of
the mean (0.209 ns at ss in run C7). The same script moves any register left
on a branch net to the nearest leaf buffer, because one such register had
211 ps of clock slew at the typical corner in run C3.

At the top, the tree builder would clock the SRAMs with the partitions, early
by the partitions' insertion delay. The SRAM clock pins are therefore held off
the tree builder (``flow/rae_top/pre_cts.tcl``) and joined afterwards to the
nearest ungated leaf of the register tree (``flow/rae_top/clock_tree.tcl``),
so each SRAM is clocked with the registers at its pins. The same script then
places a clock buffer beside each clock port, gives every group of sinks
more than 80 um from its driver a buffer of its own, and trims the delay
chain that the builder puts ahead of its register tree until that tree's
registers meet the partitions' mean register arrival (pin arrival plus the
partition view's ``max_clock_tree_path``). Each clock gate, SRAM clock pin
and leaf buffer is then moved to the tap of the ungated tree that brings its
registers, or its port registers where it has any, nearest that arrival,
with clock buffers at the node where the nearest tap is early. Leaf nets of
port registers still early after that get clock buffers ahead of their
driver. The top's tree is built on default wires, since the wider rule on
its 1,326 clock nets held global route at about 58,000 overflow (run T5).

Sample crossing
---------------

The front end's pin registers capture a sample at the strobe, flip a toggle
and hold the sample for the four ``fe_clk`` cycles (244 ns) up to the next
strobe. The toggle crosses through a two-stage synchronizer (``rae_sync2``),
and the core reads the held sample only after the synchronized toggle has
changed. A bound of one core period (13.333 ns) on every path from the
front-end pin registers to their first core register therefore guarantees that
the held data have settled when they are read. Hold is not checked on these
paths. The constraint is listed in the Balmhorn-RAE integration notes, section
"Timing exceptions".

The front-end domain also counts the captured samples modulo 4,092 from the
release of ``fe_rst_n``, and holds a mark with each sample that is set when
the count is 0. The mark is held and read exactly as the sample is, so it adds
no crossing of its own. The counter steps in the ``fe_clk`` cycle after each
capture, while the toggle and the count's lowest bit differ. Because 4,092 is
even, the two bits agree between captures, and the strobe pin drives no
register beyond the pin registers. The core starts its common index only at a
marked sample, so its epochs follow the front-end count through core resets
and gaps. The navigation filter keeps the same count, and the reference of
seed and result phases is a sample with count 0, as the interface
specification gives in sections "Samples" and "Seeds".

Clock gates
-----------

Every clock gate is the kit's ``sky130_fd_sc_hd__sdlclkp`` behind
``rae_clock_gate``, with its test enable on ``scan_en``. Each partition has a
root gate at its clock pin, six gates in each lane (the lane, its block
registers, the three accumulator segments and the shadow) and one on the
serializer's output registers, 38 in all (run C3). The root gate's
enable is an ungated register that is high while ``ld_run`` is high, any lane
is active, any shadow holds cells or ``dmp_valid`` is high. It resets to 1,
so the partition is clocked in the first cycles after a reset, and closes two
cycles later if ``ld_run`` is low. The top gates the builder, scheduler, SPRT
updaters and result path, each by its own enable (95 gates in the top flow's
synthesis). The front-end sample count has one more gate, on ``fe_clk``, open
in the cycle after each capture.

Resets
------

``rst_n`` resets the core domain and ``fe_rst_n`` the front-end domain. Both
assert asynchronously and are released through a reset synchronizer
(``rae_reset_sync``) in their own domain, in ``rae_top``. Each partition takes
the top's synchronized core reset at its ``rst_n`` pin and has no synchronizer
of its own. ``scan_mode`` bypasses both synchronizers.

A core reset alone leaves sample capture and the front-end count running,
clears the window and the registers, and drops every transfer in flight. The
core then waits for the next sample with count 0, up to 1 ms, before it counts
samples again. A front-end reset alone stops the sample stream, restarts the
front-end count and is handled as a sample loss, however short it is. No port
accepts a transfer while the logic behind it is in reset. The exact outcome of
each reset, including the samples that are not taken after it, is given in
the interface specification, section "Errors and resets".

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
with its scan flip-flops and clock gates in place. The synthesized netlist
has plain flip-flops, so the area of each scan twin over its plain flip-flop
is added before the side is set. The side is derived below from the run C3
netlist, and ``flow/rae_corr/config.mk`` holds the same figures.

====================================================================  ========================
Quantity (run C3)                                                     Value
====================================================================  ========================
Synthesized cell area, 17,280 cells                                   177,223.7 um\ :sup:`2`
Scan area, 4,425 x 6.256 um\ :sup:`2` (``sdfxtp``, ``sdfrtp``)        27,682.8 um\ :sup:`2`
Scan area, 4 x 7.507 um\ :sup:`2` (``sdfstp_1``)                      30.0 um\ :sup:`2`
Cell area with scan                                                   204,936.5 um\ :sup:`2`
Core area at 52%, 204,936.5 / 0.52                                    394,108.7 um\ :sup:`2`
Side, square root of 394,108.7 um\ :sup:`2`                           627.8 um
Side, taken to 231 rows of 2.72 um                                    628.32 um
Utilization at 628.32 um, 204,936.5 / 394,786.0                       51.9%
====================================================================  ========================

The plan's estimate of 16,000 cells and 4,340 flip-flops gave a 640 um side.
The netlist of run C3 has 4,429 flip-flops and 38 clock gates. The floorplan
rules check measured 52.55% on the placed database of the partition run
after C3, with the taps and the scan chains in place, and the routed
partition of run C3 is at 59.6%.

The partition's pins all lie on its west edge, with the clock pin at the
middle of that edge. No region is set for any unit. Because synthesis keeps
each lane's hierarchy, the placer puts the cells of each lane together, but
it does not arrange the six lanes in two columns of three, nor the dump
serializer, load capture and root gate in a band along the pin edge, as the
plan had them. An attempt with an inclusive region for each unit stopped
global placement (GPL-0301), so the regions were dropped. This is a deviation
from the plan. Run C3 routed the partition without overflow and met setup
with +3.30 ns at the slow corner, so the lane columns are not needed for
timing.

Top
---

The top is a 1.3:1 rectangle, wider than tall. Its height is set by the four
banks stacked in the spine with a channel above each and a band under the
lowest, and its width follows from the ratio. Both sides are whole rows and
sites, 820 rows of 2.72 um and 6,303 sites of 0.46 um. The outline as built
(``flow/rae_top/floorplan.mk`` and ``flow/rae_top/floorplan.tcl``) is derived
below. The channels between banks carry every net between the west and east
halves of the spine apart from met5 over the banks, so they are about 100 um
wide rather than the 60 um that the banks' own pins need (run T4), and the
channel above the highest bank takes its north-edge pins. The macro
placement command aligns each bank's pins to the routing tracks, which moves
it by up to 0.5 um from the requested origin.

======================================================  ================
Quantity                                                Value (um)
======================================================  ================
Four banks, 4 x 416.54                                  1,666.16
Channels between banks, 3 x 100.94                      302.82
Channel above the highest bank                          69.51
Band under the lowest bank                              191.91
Height, 820 x 2.72                                      2,230.40
Width, 6,303 x 0.46                                     2,899.38
Ratio, 2,899.38 / 2,230.40                              1.30
Spine width, 2,899.38 - 2 x 628.32                      1,642.74
Room beside each bank, west and east of 683.10          480.35, 479.29
Column, 943.84 + 628.32 + 29.92 + 628.32                2,230.40
======================================================  ================

The regions of the top are listed below, in micrometres from the south-west
corner, as placed by ``flow/rae_top/floorplan.tcl``.

============  =====================  ======================  ==============================================
Region        x                      y                       Contents
============  =====================  ======================  ==============================================
West column   0 to 628.32            1,602.08 to 2,230.40,   ``u_corr0`` (north) and ``u_corr2`` (south),
                                     943.84 to 1,572.16      MY
West strip    0 to 628.32            0 to 943.84             ``u_wmap0`` at x 148.15, y 514.23, window
                                                             builder, sample synchronizer, west ports
Spine         628.32 to 2,271.06     0 to 2,230.40           ``u_bank0`` to ``u_bank3`` north to south at
                                                             x 1,108.67, R0, SPRT updaters, lane scheduler
East strip    2,271.06 to 2,899.38   0 to 943.84             ``u_wmap1`` at x 2,271.51, y 514.23, result
                                                             queue, registers, east ports
East column   2,271.06 to 2,899.38   1,602.08 to 2,230.40,   ``u_corr1`` (north) and ``u_corr3`` (south),
                                     943.84 to 1,572.16      R0
============  =====================  ======================  ==============================================

Every macro and partition is placed by fixed origin, and the macro placer is
not run. The channel between the two partitions of a column is 29.92 um,
within the specification's 30 um, and is a plain channel with no macro. The
partitions keep a 5 um halo and the SRAMs a 10 um halo. Soft blockages over
the channels between the banks keep logic out of them, because global
routing overflowed at their mouths without them. The window maps are raised
to y = 514.23 um, just under the partition columns, so that their port-0 pins
on the south and west sides face the builder, the result path and the ports
below them.

Each SPRT updater reads and writes only its own bank, whose write port lies
on the bank's west and south sides and whose read port lies on its east and
north sides. Left free, the placer split the west updaters across the bank
column (run T3). After global placement, ``flow/rae_top/sprt_fold.tcl``
therefore reflects each updater's registers that lie on the far side of the
bank column into the strip on its partition's side (west for ``u_sprt0`` and
``u_sprt2``, east for ``u_sprt1`` and ``u_sprt3``), level with its bank and
half of each channel beside it, holds them there and runs global placement
again, so that the updater's logic follows its registers. Placement regions
would do the same, but the global placer counts every fixed cell of the core
into each region and diverges (GPL-0304). The scheduler, which serves all
four partitions, is not held.

The registers of the accept, reject and offset thresholds and the LLR shift
are written through the register port by the east edge but read by all four
updaters, so ``flow/rae_top/shared_registers.tcl`` moves each of them to the
centre of its loads, beside the bank column. Placement runs at a target
density of 0.35, because at 0.45 the window builder packed under the lowest
bank and overflowed global route there (run T5). Placement repair buffers
long nets along straight paths, and those buffers that land in the channels
between banks would join wires across the banks, where no vertical track is
free. ``flow/rae_top/detail_place.tcl`` moves them beside the bank column
before detailed placement (run T7).

The top's met5 straps (section "Grid") hold the same metal as straps of
1.6 um every 27.2 um in half as many, so that they block a quarter rather
than half of the met5 tracks over the banks, where met5 is the only routing
layer.

The die is 2,899.38 x 2,230.40 = 6,466,777 um\ :sup:`2`. The partitions take
4 x 394,786 = 1,579,144 um\ :sup:`2` and the six macros
1,519,579 um\ :sup:`2`, which leaves 3,368,054 um\ :sup:`2` for the top's
own logic. The top flow's synthesis of RTL V13 (run T21) gives about
449,000 um\ :sup:`2` of standard cells for it before scan, and the scan twins
of its 8,923 flip-flops add about 56,000 um\ :sup:`2` more. The outline is therefore set by the macros,
the partitions and the routing channels, not by the top's cell area.

Top logic size
--------------

The top's own logic is about three times the plan's estimate. The top flow's
synthesis of RTL V13 (run T21, commit 44ca96c) gives 47,918 cells, the four
partitions and six SRAMs among them, against the plan's 15,000 and the
sign-off limits' ``cells = 30000``, which is written there as a ceiling of
twice the plan. This is an open deviation. The sign-off command allows
synthesized cells up to 1.5 times that setting, so the count does not fail
sign-off by itself, but it stands above the ceiling that the limits state. The units' shares are listed below from a Yosys
estimate of the RTL (RTL V8) with its hierarchy kept and the typical corner's
library, which gives 27,518 cells in all (27,556 when flattened). The flow's
synthesis script gives more cells than this estimate, and only its figure is
checked.

=====================================================  =================
Unit (RTL estimate)                                    Cells
=====================================================  =================
Lane scheduler with prefetch                           about 11,300
SPRT updaters, four                                    about 9,200
Result unit with its queue of 32 records               about 3,700
Window builder with its seed queue                     about 2,200
Registers                                              about 800
Sample synchronizer, reset synchronizers and the rest  about 300
=====================================================  =================

The scheduler and the SPRT updaters together hold three quarters of the
top's logic. The figures rest on a different synthesis script from the
flow's and are estimates.

Pins and mirrored instances
---------------------------

The seed and sample ports are on the west edge of the top and the result and
register ports on the east edge, toward the front end, the navigation DMA and
the tracking channels. Both groups start 20 um above the south edge, under the
window map of their strip, on met3. ``clk`` is on the south edge at the
middle of the spine, with ``rst_n``, ``scan_en`` and ``scan_mode`` beside it,
and the scan ports of the west and east partitions lie under the spine on
their own side, on met2. The full list is in the interface specification,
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
the met4 straps alone. Because the core fills the die, the grid generator also
makes pin shapes where the met1 rails meet the edge, and
``flow/rae_corr/pdn_pins.tcl`` removes them. The partition routes on met1 to
met4.

The top's grid is listed below (``flow/rae_top/pdn.tcl``). A strap pitch is
that of one net, and the VDD and VSS straps alternate at half of it. The top
routes on met1 to met5.

======  ==================================  ==========  ==========
Layer   Use                                 Width (um)  Pitch (um)
======  ==================================  ==========  ==========
met1    Rails under the standard cells      0.48        2.72
met4    Straps, north to south              1.60        27.14
met5    Straps, east to west                3.20        54.40
======  ==================================  ==========  ==========

The partitions and the SRAMs each have a macro grid of their own. Where a
top met5 strap crosses a partition's met4 supply pin or a met4 side of an
SRAM's ``vccd1`` and ``vssd1`` rings, the two are joined by via4. The grid
generator leaves out such a via where a met5 strap only partly overlaps the
edge of a partition (PDN-0110 warnings in the top's floorplan log). The grid
check of the top's sign-off passes on run T21.

Met5 runs east to west in this kit, so the top's met5 straps end at the west
and east edges. These strap ends are the top's feed points, where the chip's
grid meets the block, and their positions are given in the Balmhorn-RAE
integration notes, section "Power".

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

The partition's drop in run C3 was 0.008%, fed at its met4 supply pins, within
its 1%. The top's own drop passes the 2% check of its sign-off on run T21,
and the drops of both levels added at the partitions' cells come to 0.316%
at worst (VSS) on the same run.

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

The plan's estimate was about 8% with these gates and 20% without them. On
the final netlists of run T21 the ratio is 22.38% (10.54 mW in idle against
47.10 mW at full load), over the limit. Most of the idle power is drawn by
the clock network, which runs in idle from the root to every gate. This is
open (review finding R9).

Scan
====

The design has full scan with the kit's scan flip-flops, and chains are built
per clock domain, each at most 1,200 flip-flops long. The partition has six
chains. The top has 24 chains on ``clk``, each joining one partition chain
to a segment of top flip-flops, and one chain on ``fe_clk``. Their order at the
ports is given in the interface specification, section "Top-level ports".

The chain lengths are worked through below. The partition figures are
measured, from run C3 and the floorplan rules check of the partition. The top
segments were sized from the top flow's synthesis, which has 8,647
flip-flops, 8 of them on ``fe_clk``. The front-end sample count added 13
flip-flops on ``fe_clk`` after that synthesis. The longest chain is measured
by the scan shift check on the final netlist of run T21, where all 25 chains
shift intact.

=========================================================  ============
Quantity                                                   Flip-flops
=========================================================  ============
Partition flip-flops (run C3)                              4,429
Per partition chain, measured                              738 to 739
Top flip-flops on ``clk`` (top synthesis)                  8,639
Top segment per chain, 8,639 / 24 (estimate)               about 360
Longest chain, 739 + 360 (estimate)                        about 1,099
Longest chain, measured (run T21)                          1,111
Chain 24, on ``fe_clk`` (RTL, with the sample count)       21
=========================================================  ============

The plan counted 4,000 top flip-flops and a longest chain of 891. With the
top at twice the plan's size the longest chain comes within about 100 of the
1,200 limit. With four chains per partition each would hold about 1,107
partition flip-flops plus about 540 top flip-flops, far over it.

A lockup latch (``sky130_fd_sc_hd__dlxtn_1``), open while the clock is low, is
placed where each chain passes from its top segment into the partition. It
gives half a shift period (25 ns) of hold margin against the difference in
insertion delay between the trees. The partition's chains drive the top's
scan outputs directly.

No chain ends on a synchronizer's first stage. The stages of a synchronizer
are stitched in order, so the first stage's output drives only the second
stage in both modes and never reaches a scan output.

Timing budgets
==============

Every partition input except ``clk``, ``rst_n``, ``scan_en`` and
``scan_mode`` is captured in a register next to its pin, and every partition
output is driven by a register next to its pin. The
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
against the cases that the model writes (``tests/cases/``). The partition
testbench (``tb/rae_corr_tb.sv``) has the runs ``workload``, ``loads``,
``idle``, ``ready``, ``reset`` and ``case``. The top testbench
(``tb/rae_top_tb.sv``) has the runs listed below.

==================  ==============================================================
Run                 Content
==================  ==============================================================
``+test=workload``  A full window of 256 blocks searched for several epochs with
                    ``res_ready`` toggling. Prints ``FIGURE decisions_per_epoch``
                    (DECISIONS, checked against the model) and
                    ``FIGURE reload_cycles`` (RELOAD_MAX), and gives the
                    full-load activity
``+test=idle``      Samples running, no seeds, every lane parked. Gives the idle
                    activity
``+test=regs``      Register read-back, unlisted bits and ignored writes, a batch
                    of 17 seeds, and a sample loss from a stopped front end
                    before the map is switched to
``+test=switch``    A batch with gaps, a second batch of more than 16 satellites
                    and 256 blocks sent during the switch, and the result link
                    held not ready for more than an epoch
``+test=resets``    A core reset in mid-search with seeds and a register access
                    in flight, then both in the first cycle after it, a
                    front-end reset in mid-search, a complete map dropped by a
                    stopped front end, and a window searched to its end
``+test=phase``     Real satellites found after a core reset and after a stream
                    gap, each followed by a wait for the next marked sample,
                    with seed and result phases referred to front-end count 0
``+test=sweep``     Seven or eight blocks for each partition, whose cells take
                    several dwells, so that lanes give up, revisit and keep
                    live blocks, and one strong satellite whose tap reaches
                    about 23,100 against a raised accept threshold
==================  ==============================================================

The workload must give at least 192 decisions per epoch and at most 60 reload
cycles. Its run on the RTL gives exactly 192 and 60, so the reload path is at
its limit. In the sweep run RELOAD_MAX reads 80 cycles, because each load
after a lane gives up a live block waits for the prefetch queue to be built
again. Every load still arrives before its epoch and every result matches
the model, but the 60-cycle bound of the specification is not met in that
case. This is listed as open in the design review table (finding V1). The partition testbench's workload run gives ``dump_cycles`` of 51.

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

The partition passed its sign-off (SIGNOFF PASS) in runs C7 to C12. The top
passed it in run T18g on RTL V12. On RTL V15 (run T26) its sign-off run
fails on setup (-0.350 ns at ss on the load-record bus), on the clock-pin
slew of one register and on the slew of one pin; hold and the
port-register skew pass. On RTL V13 (run T21) its sign-off run and
the project's flat timing fail on setup at ss and hold at tt, and its
sign-off run on the clocks group and one register output's slew
(``signoff/pending``). The main timing figures are
listed below, setup at the slow corner in mode ``func`` and hold at the worst
corner.

==================================  ================  ================
Figure                              Partition (C7)    Top (T21)
==================================  ================  ================
Setup slack                         +1.61 ns          -0.116 ns
Hold slack                          +0.035 ns         -0.098 ns (tt)
Port-register skew                  0.209 ns          1.294 ns
Clock-pin slew                      116 ps            423.6 ps
Flat timing, setup at ss                              -0.116 ns
Flat timing, hold at tt                               -0.098 ns
==================================  ================  ================

Run T21 was made by ``make rae_top`` to its routed top and by the
Makefile's three closure rounds run outside ``make``; ``make`` now builds
the top again from synthesis.

The following deviations from the plan are open:

* The top's own logic synthesizes to more cells than the plan's 15,000 and
  the limits' ceiling of 30,000 (section "Top logic size").
* The partition's lanes are not placed in two columns of three (section
  "Partition").
* The reload path measures 60 cycles, at its limit, where the plan had one
  cycle of margin (section "Sweep and reload").
* Idle power is above the specification's 15% of full load (section "Idle
  power").
* The top on RTL V13 misses setup, hold at tt, its clock's port-register
  skew and pin slew, and one register output's slew (run T21); the top on
  RTL V15 misses setup and two slew limits (run T26).

RTL freeze
==========

The RTL is frozen at version V10, the files under ``rtl/`` as of commit
9121438 (V10 itself is commit 966d8f8; 9121438 refers seed and result
phases to the front-end sample count, review finding S2). The first full
pass of both levels (runs C3 to C5 and T1 to T8) asked for no further RTL
change. Any later change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, named in its commit. Coverage of both levels
runs in continuous integration from the freeze on (``make ci``).

The outlines are frozen with the RTL:

==========================  ======================  ============================================
Outline                     Size                    Derivation
==========================  ======================  ============================================
``rae_corr``                628.32 x 628.32 um      square; the run C3 netlist with scan
                                                    flip-flops at 52% starting utilization
                                                    (section "Partition"), taken to 231 rows
``rae_top``                 2,899.38 x 2,230.40 um  height from the four banks stacked in the
                                                    spine with their channels and the band under
                                                    them (section "Top"); width from the 1.3:1
                                                    rule, 1.2999:1 in whole sites and rows
==========================  ======================  ============================================

Two changes were made after the freeze (version V11), each for a failing
check:

* Every clock gate that clocks registers with a reset is held open while its
  reset is asserted (23 gates at the top and the lane gate of the
  partition). The sign-off gate-level simulation starts from random register
  states, where the synchronized reset can be low from the first instant and
  so never falls. A register behind a closed gate then kept its random state
  through reset, and a lane left in its dwell state dumped random
  accumulators that were decided as a result (review finding V2, seeds 2
  and 3 of the synthesized top). In silicon the asynchronous reset acts on
  its level, so the change is for simulation from an unknown start, and it
  costs one OR gate at each enable.
* Each SPRT updater copies ``LLR_OFFSET`` into a register of its own beside
  its adders, so a write applies one cycle later than before. The path from
  the register file through a hold buffer of 1.3 ns and the 17-bit
  subtraction missed setup by 1.35 ns in run T8's sign-off and by 1.08 ns at
  the global route of run T9.

A third change (version V12) followed from run T10's global route, where
setup missed by 5.52 ns in the SPRT updaters: ABC's area recovery had folded
their Kogge-Stone adders, written as a function, into ripple chains of
``maj3`` cells of about 0.7 ns a bit at the slow corner. The adder is now the
module ``rae_prefix_add``, whose tree levels are kept through synthesis.

A fourth change (version V13) loads a lane that the sweep gives its own block
again, where V12 kept it without a load, so that the code Doppler carried in
``g0`` was lost from its second dwell on (finding V3). The prefetch composes
the record of each held block of the served partition for the coming dwell
(section "Sweep and reload"), with about 300 flip-flops for six lanes. The lane
number of each partition's load register is written on every cycle, from
the load decision alone, since the partition reads it only beside
``ld_valid``; the hold that it had put two gates more after the choice on
a path that crosses the die.

A fifth change (version V14) makes the carrier word's 42-bit sum in the
prefetch (``prod_high + prod_low``) an instance of ``rae_prefix_add``,
which takes its width as a parameter. Written as a plus, the sum was
mapped to a ripple of ``maj3`` cells of 10.7 ns at the slow corner before
any wire, and it missed setup in run T21's sign-off; as the prefix adder
it takes 3.7 ns on the same measure. The prefetch and the SPRT updaters
of V13 and V14 were proved equal register for register
(``scripts/rtl_equiv.sh``).

A sixth change (version V15) makes the prefetch's two partial products,
``prod_high`` and ``prod_low``, prefix adders as well, the three-term one
after a level of full adders that takes its terms to two. They had 0.34
and 1.10 ns to spare at the slow corner before any wire, and missed setup
by up to 1.36 ns after run T25's global route; on V15's synthesized
netlist every path into the prefetch's product and drift registers has
3.3 ns or more. The prefetch of V13 and V15 was proved equal likewise.

Two findings stand against the frozen RTL and are not fixed in it: review
finding V1 (a reload of up to 80 cycles after lanes give up live blocks,
against 60) and the top's own cell count against the ceiling of 30,000
(section "Top logic size"). Either fix changes the lane scheduler,
and each would be made, if at all, with that finding as its reason.

Engineering change
==================

After sign-off, road testing adds a truncated test. A cell whose dwell count
reaches a programmable limit is forced to reject, and the reject is flagged in
status. The register (DWELL_LIMIT) and the status bit (``truncated``) that the
change adds are given in the change's patch to the interface specification.

The change lies in the four SPRT updaters and the register map, all in
``rae_top``. Each SPRT updater needs a 5-bit comparison of the updated dwell
count with the limit and a forced reject into the state, a few tens of gates,
and the register map needs the limit register and the status bit. After
global placement, ``flow/rae_top/spares.tcl`` places 34 spare gates and 6
spare flip-flops at the centre of each SPRT updater's cells, their inputs
tied low, so the change can be made with outline, pins and partition
databases unchanged.

The frozen design's RTL and scripts stay as they are, so ``make`` still
rebuilds the signed-off database. The change is a script that runs on that
database, with the RTL and testbench changes kept as a patch in ``eco/`` that
``make`` applies to a copy. The change has its own sign-off configuration with
the same limits, which also holds the outline, the pins and the partition
instances frozen against the signed-off database.
