.. ============================================================================
.. interface.rst -- ports, formats, registers and transfer rules
.. ============================================================================

=====================================
Balmhorn-RAE interface specification
=====================================

.. sectnum::

Balmhorn-RAE searches a window of code and Doppler cells around the predicted
position of up to 16 GPS L1 C/A satellites and reports the cells that pass a
sequential probability ratio test (SPRT). This document gives everything that
is seen at the ports of the top (``rae_top``) and of the correlator partition
(``rae_corr``), and the arithmetic that decides every observable value. It is
written so that a testbench can be built from it alone.

Conventions
===========

All times are in cycles of ``clk`` (75 MHz) unless stated otherwise. A
quarter chip is one sample at 4.092 Msps, so a C/A code period is exactly
4,092 quarter chips and one code epoch (1 ms) is exactly 4,092 samples. Signed
fields are two's complement. ``>>>`` is an arithmetic shift right (floor), and
"mod" always gives a non-negative result. Bit 0 is the least significant bit.

Top-level ports
===============

The top's ports are listed below. Every input except the clocks, resets,
``scan_en`` and ``scan_mode`` is captured in a register next to its pin, and
every output is driven by a register next to its pin. ``res_ready`` also enables
the result output register directly, so that no result is transferred twice.
The edges are those of the floorplan.

======================  =====  ====  ======  =================================================
Port                    Dir    Bits  Edge    Function
======================  =====  ====  ======  =================================================
``clk``                 in     1     south   Core clock, 75 MHz
``rst_n``               in     1     south   Core reset, active low, asynchronous assertion
``fe_clk``              in     1     west    Front-end clock, 16.368 MHz, asynchronous to clk
``fe_rst_n``            in     1     west    Front-end reset, active low
``smp_strobe``          in     1     west    Sample strobe, on fe_clk
``smp_i``               in     2     west    In-phase sample, on fe_clk
``smp_q``               in     2     west    Quadrature sample, on fe_clk
``seed_valid``          in     1     west    Seed link valid
``seed_ready``          out    1     west    Seed link ready
``seed_data``           in     64    west    Seed record
``res_valid``           out    1     east    Result link valid
``res_ready``           in     1     east    Result link ready
``res_data``            out    48    east    Result record
``reg_req``             in     1     east    Register request
``reg_we``              in     1     east    Register write enable
``reg_addr``            in     16    east    Register word address
``reg_wdata``           in     32    east    Register write data
``reg_ack``             out    1     east    Register acknowledge
``reg_rdata``           out    32    east    Register read data
``scan_en``             in     1     south   Scan shift enable, also the clock gates' test enable
``scan_mode``           in     1     south   Test mode, bypasses the reset synchronizers
``scan_in``             in     25    south   Scan chain inputs
``scan_out``            out    25    south   Scan chain outputs
======================  =====  ====  ======  =================================================

Scan chain ``k`` for ``k`` from 0 to 23 runs through chain ``k mod 6`` of
partition ``k div 6`` and a segment of top flip-flops on ``clk``. Chain 24
holds the flip-flops on ``fe_clk``. In functional mode ``scan_en`` and
``scan_mode`` are 0 and ``scan_out`` is not defined.

Samples
=======

The front end drives ``smp_i`` and ``smp_q`` with ``smp_strobe`` high for one
``fe_clk`` cycle in four (4.092 Msps). The top captures a sample on every rising
edge of ``fe_clk`` at which ``smp_strobe`` is high. Each 2-bit sample is sign and
magnitude, as follows.

=========  ======
Code       Value
=========  ======
``2'b00``  +1
``2'b01``  +3
``2'b10``  -1
``2'b11``  -3
=========  ======

The front-end domain numbers the samples that it captures with a front-end
count ``c`` from 0 to 4,091, which wraps. The first sample captured after the
release of ``fe_rst_n`` has ``c = 0``, and only a front-end reset restarts the
count. A core reset or a gap in the stream leaves it as it is. A front end
whose first strobe comes at the third ``fe_clk`` edge after the release or
later therefore has ``c = 0`` on that strobe. Each sample carries a mark across
to the core domain, set when its count is 0, and reaches the core domain 3 to 5
``clk`` cycles after its capture.

The core numbers the samples that it takes with a common index ``n`` from 0 to
4,091, which wraps. The index starts at a marked sample and counts every
sample after it, so ``n`` equals ``c`` for every sample taken, and every common
epoch starts at a sample with ``c = 0``. The index starts at the first marked
sample after a core reset or a sample loss (section "Errors and resets").
Samples that reach the core before that are not taken. They are not counted,
do not reach the partitions and do not arm the loss detection. This lasts at
most 4,092 samples (1 ms) after a core reset or a gap, and ends at once after
a front-end reset, whose first captured sample is marked.

Partition ``p`` (0 to 3) starts its epoch at the sample with ``n = 1,023 p``,
and the partition-relative index ``k`` of a sample is
``(n - 1,023 p) mod 4,092``.

The navigation filter relates its predictions to the engine through the
front-end count, which it keeps as the number of samples captured since the
release of ``fe_rst_n``, modulo 4,092. Seed and result phases refer to a
sample with ``c = 0`` (section "Seeds").

Seeds
=====

A seed is transferred on every rising edge of ``clk`` at which ``seed_valid``
and ``seed_ready`` are both high at the pins. A seed record is laid out as
follows.

=========  ======================================================================
Bits       Field
=========  ======================================================================
63         ``last``: the final seed of a batch
62:58      PRN minus 1 (PRN 1 to 32)
57:46      Code phase, quarter chips. A value of 4,092 or more is reduced by 4,092
45:22      Doppler, signed, in units of 1/256 Hz
21:12      Code uncertainty ``uc``, half chips (0 to 1,023)
11:8       Doppler uncertainty ``ud``, bins (0 to 15)
7:0        Doppler bin step ``s``, units of 8 Hz
=========  ======================================================================

The code phase ``phi`` of a satellite means that, at the window's reference
sample, the sample with front-end count ``c`` carries chip
``floor(((c + phi) mod 4,092) / 4)`` of its C/A code. The reference sample is
the last sample with ``n = 0`` taken before the last seed of the batch is
transferred. If the common index has not started at that transfer, the
reference sample lies 4,092 samples before the sample at which it starts.
Code Doppler moves the phase from the reference sample on (section "Partition
ports"). The phase reported in a result is that of its cell at the same
reference sample.

To place a seed, the navigation filter therefore predicts the code phase at
the reference sample, which is the last sample with ``c = 0`` before it sends
the last seed of the batch whenever samples are being taken. It reads a
result's phase against the same sample. A last seed sent within a few cycles
of such a sample can be referred to either side of it (section "Window
switch"), which moves the phase by the code Doppler of one epoch, below 0.1
quarter chip.

A valid seed has ``|doppler| / 256 + 8 s ud < 32,768`` Hz, so that every bin
frequency fits the result record, and ``uc`` of at most 1,019. With a larger
``uc`` the last block wraps onto the first, and the same cell can be searched
in two blocks and reported twice.

A batch is all seeds up to and including one with ``last`` set. It replaces the
whole window. The first 16 seeds of a batch are satellites 0 to 15 in arrival
order. Further seeds of the batch are dropped and set the ``sat_overflow``
status bit.

Satellite ``i`` is expanded into blocks of 8 cells. Its cells lie at code
phases ``phi - 2 uc + 2 m`` for ``m`` from 0 to ``2 uc``, in
``nb = ceil((2 uc + 1) / 8)`` blocks, and at Doppler bins ``d`` from ``-ud`` to
``+ud``. Block ``b`` of bin ``d`` starts at code phase
``(phi - 2 uc + 16 b) mod 4,092``, and its cell ``j`` (0 to 7) lies at
``(phi - 2 uc + 16 b + 2 j) mod 4,092``. Blocks are numbered through the whole
batch in this order: satellite, then bin ascending, then ``b`` ascending. At most
256 blocks are kept. Later blocks are dropped and set the ``block_overflow``
status bit.

Block ``i`` of the window belongs to partition ``i mod 4`` at slot
``i div 4``, and its cell ``j`` lives at address ``8 slot + j`` of that
partition's bank.

The frequency of bin ``d`` of satellite ``i``, in units of 1/256 Hz, is
``f = doppler + 2,048 s d`` (26-bit signed, no overflow for valid seeds).

``seed_ready`` is low while ``rst_n`` is asserted and until the third or
fourth rising edge of ``clk`` after its release. After the last seed of a
batch it stays low until the new window map has been built and all four
partitions have switched to it (section "Search"). It also stays low for one
cycle after each transfer, and while two seeds wait for the window builder,
which writes one block of the seed in hand per cycle. Before the first seed of
a batch it stays low while cells or results of the window that last used the
idle map are still waiting to be decided or composed (up to two composed
results of that window may still wait on the result link). Seeds of one batch
may arrive with gaps of any length. The window map is complete within 512
cycles of the last seed's transfer.

Search
======

Window switch
-------------

Let ``L`` be the number of samples that the core has taken since the common
index started when the last seed of a batch is transferred, or 0 if the index
has not started. Each partition switches to the new window at its first epoch
start that is sample ``L + 32`` or later. A last seed transferred within 5
cycles of a sample reaching the core may be counted on either side of that
sample.

At its switch, every lane of the partition is loaded from the new map, or parked,
while ``k`` is at most 5, without waiting for the cells dumped at that epoch
start. Those cells, and any older ones still held, belong to the old window.
Every dumped cell is decided in the window of the block that its lane held when
it captured the cell, and is reported with that window's generation.

Once every cell of the old window has been decided, the partition's SPRT
updater writes all 512 words of its bank as empty words of the new window's
generation (512 cycles) before it decides any cell of the new window. Every cell
of the new window therefore starts undecided with a sum and dwell count of 0.
After a core reset each SPRT updater clears its bank in the same way. The
generation is 0 after reset and flips at each switch, so the first window after
reset has generation 1.

Sweep and lane assignment
-------------------------

Each partition has six lanes (0 to 5). A partition's blocks are visited in slot
order, one dwell per visit, and the sweep wraps to slot 0 after the last block.
A block is live while any of its 8 cells is undecided. A lane that has dumped
a dwell is given a new block once the SPRT has decided the lane's 8 cells,
choosing the next live block after the last one assigned in that partition
that no other lane holds. A lane holds its block from its load until it is
given another block or parked. Every block is given by a load, also when the
rule gives a lane its own block again, so each dwell that follows a load
starts at the ``g0`` of its own epoch. A dwell kept without a load starts at
the ``g0`` of the lane's last load. A lane for which no such block exists is
parked. The window is finished when no block is live, and every lane is then
parked.

After a switch, lanes 0 to 5 take the first live blocks in slot order. A
partition with fewer than six live blocks parks the remaining lanes.

A load reaches a lane in time only if the top issues it while ``k`` of that
partition is at most 5. Outside a switch, a lane whose load would be later
keeps its block for one more dwell, and the choice is made again after that
dwell.

Dwell
-----

A lane that is loaded and has slewed its code generator accumulates the samples
``k = 64`` to ``k = 4,091`` of each epoch (4,028 samples). Its first sample, the
start sample, has the front-end count ``(1,023 p + 64) mod 4,092`` in partition
``p``. At the next epoch start (``k = 0``) it copies its accumulators to its
shadow registers and clears them. If the shadow still holds cells that have
not been dumped, the new dwell is discarded instead, the lane keeps its block,
and the overrun counter is incremented once for that lane. A lane that has not
been given a new block accumulates another dwell of its current block.

Lane arithmetic
---------------

A load gives a lane its code position ``g0`` and carrier word ``w`` (section
"Partition ports"). At sample ``k`` of a dwell (64 to 4,091):

* the code position is ``pos(k) = (g0 + k - 64) mod 4,092``
* the carrier phase is ``theta(k) = ((k - 64) w) mod 2^24``, and its octant is ``o = theta(k) >> 21``
* tap ``j`` (0 to 7) uses chip ``floor(((pos(k) + 2 j) mod 4,092) / 4)`` of the
  lane's C/A code, as ``c = +1`` for a chip of 0 and ``c = -1`` for a chip of 1

The code NCO advances one quarter chip a sample within a dwell. Code Doppler
moves the code by less than 0.1 quarter chip in one dwell at the largest valid
Doppler, so it is carried between dwells in ``g0`` instead.

The C/A code of each PRN is that of the GPS interface specification
(IS-GPS-200, section 3.3.2.3, G1 and G2 registers with the G2 phase selection
of its table 3-Ia). The carrier is removed with the octant table below.

======  ====  ====
Octant  cos   sin
======  ====  ====
0       +2    +1
1       +1    +2
2       -1    +2
3       -2    +1
4       -2    -1
5       -1    -2
6       +1    -2
7       +2    -1
======  ====  ====

With sample values ``I`` and ``Q``, the lane forms ``I' = I cos + Q sin`` and
``Q' = Q cos - I sin``, then adds ``c I'`` and ``c Q'`` to the in-phase and
quadrature accumulators of each tap. Accumulators are 16 bits and wrap.

SPRT update
-----------

Each dumped cell is decided against its word in the partition's bank. A bank
word is laid out as follows.

=====  ======================================================
Bits   Field
=====  ======================================================
31     Window generation
30:29  State: 0 undecided, 1 accepted, 2 rejected
28:24  Dwell count, saturating at 31
23:0   LLR sum, signed
=====  ======================================================

A word whose generation is not the partition's current one reads as undecided
with a sum and dwell count of 0. A cell whose state is accepted or rejected is
not updated, not counted and not reported again. Otherwise, with the dumped
values ``I`` and ``Q``:

* ``e = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)`` (17 bits, unsigned)
* ``delta = (e - LLR_OFFSET) >>> LLR_SHIFT``, saturated to -32,768 .. 32,767
* ``sum' = sum + delta``, saturated to 24 bits signed
* ``dwell' = min(dwell + 1, 31)``
* accepted if ``sum' >= ACCEPT``, else rejected if ``sum' <= -REJECT``, else undecided

The word is written back with the current generation. A write to ACCEPT,
REJECT or LLR while dumped cells are being decided applies to each of those
cells either before or after the write, so the settings should be changed
only while no window is searched. Every such update counts
as one decision. An accepted cell produces one result.

Results
=======

A result is transferred on every rising edge of ``clk`` at which ``res_valid``
and ``res_ready`` are both high at the pins. Once ``res_valid`` is high, it and
``res_data`` hold until the result is transferred. A result record is laid out
as follows.

=====  ======================================================================
Bits   Field
=====  ======================================================================
47:43  PRN minus 1
42:31  Cell code phase, quarter chips, as in the seed
30:15  Bin frequency ``f >>> 8`` in Hz, low 16 bits
14:10  Dwell count at acceptance
9:6    Satellite index in its batch
5:1    Doppler bin ``d``, signed
0      Window generation
=====  ======================================================================

Results of one partition leave in the order in which its cells were decided.
The order of results of different partitions that are decided at the same time
is free. The four SPRT updaters share one result queue of 32 records. How many
dumped cells an updater takes while the result link is held not ready is not
specified beyond this: no cell is lost or decided twice, and a discarded dwell
is counted in OVERRUN. ``res_valid`` is low while ``rst_n`` is asserted, and a core reset drops
every result not yet transferred.

Register port
=============

The register port uses a four-phase handshake. The master raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until
``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high. The master
then lowers ``reg_req``, and ``reg_ack`` falls after ``reg_req`` has been seen
low. The master raises ``reg_req`` again only once ``reg_ack`` is low, and the
top takes a new request only then, so every access is performed exactly once.
``reg_ack`` is low while ``rst_n`` is asserted.

The registers are listed below by word address. Unlisted addresses and
unlisted bits read 0 and ignore writes.

=======  ===========  ====  ===========  ==================================================
Address  Name         Type  Reset        Function
=======  ===========  ====  ===========  ==================================================
0x0000   ID           RO    0x52414531   Design identifier
0x0001   ACCEPT       RW    0x00000800   [23:0] accept threshold ``ACCEPT``, unsigned
0x0002   REJECT       RW    0x00000400   [23:0] reject threshold ``REJECT``, unsigned
0x0003   LLR          RW    0x00000300   [16:0] ``LLR_OFFSET``, [26:24] ``LLR_SHIFT``
0x0004   STATUS       RC    0x00000000   Status bits, below
0x0005   OVERRUN      RW    0x00000000   Discarded dwells, 32 bits, wraps. A write loads it
0x0006   DECISIONS    RO    0x00000000   [15:0] decisions in the last complete common epoch
0x0007   RELOAD_MAX   RW    0x00000000   [7:0] longest reload, cycles. A write clears it
0x0008   RESULTS      RO    0x00000000   Results transferred, 32 bits, wraps
=======  ===========  ====  ===========  ==================================================

STATUS has the following bits and ignores writes. Sticky bits are cleared by a
read of STATUS. The read is performed in the cycle in which ``reg_rdata`` is
loaded, and an event in that cycle or later is kept for the next read.

===  ==================  ======  ====================================================
Bit  Name                Kind    Set by
===  ==================  ======  ====================================================
0    ``fe_lost``         sticky  Sample loss while the common index runs, a
                                 front-end reset included
1    ``sat_overflow``    sticky  More than 16 seeds in a batch
2    ``block_overflow``  sticky  More than 256 blocks in a batch
3    ``window_done``     sticky  No live block left in the window
8    ``searching``       live    A window is being swept
9    ``building``        live    A window map is being built
===  ==================  ======  ====================================================

DECISIONS is loaded at every sample taken with ``n = 0``, the one at which the
common index starts included, with the count of decisions made by all four
partitions since it was last loaded. RELOAD_MAX holds the longest
reload since it was last cleared: the cycles from the top driving a partition's
epoch start to the top driving a load with ``park`` clear for one of its lanes,
plus 1 for the lane load, saturating at 255. Writes to RO registers are ignored.
An event in the cycle of a write to OVERRUN or RELOAD_MAX is applied after the
write.

Errors and resets
=================

``rst_n`` resets the core domain and ``fe_rst_n`` the front-end domain. Each
asserts asynchronously and is released through a two-stage synchronizer in its
own domain, which ``scan_mode`` bypasses.

A core reset alone leaves sample capture and the front-end count running. It
clears the window, the registers and every transfer in flight. The common
index starts at the next marked sample. A marked sample that reaches the core
within 3 cycles of the release of ``rst_n`` is not taken, and the index then
starts 4,092 samples later.

A front-end reset alone stops the sample stream and restarts the front-end
count. Once the common index has started, the core always handles it as a
sample loss, however short it is. Strobes at the first two ``fe_clk`` edges
after ``fe_rst_n`` rises are not captured.

A sample loss is a front-end reset or a gap of more than 40 cycles with no
sample in the core domain. It is counted once per gap, and only while the
common index runs. It parks every lane, drops the window and any complete map
not yet switched to, sets ``fe_lost``, and stops the common index. The index
starts again at the next marked sample, which is the first sample after a
front-end reset. After a gap it comes within 4,092 samples of the stream
resuming, because the front-end count goes on from where the gap left it. A
batch still being received is taken and searched once the index has started
again. A batch whose last seed was transferred before the loss is dropped,
even while its map is still being written. Every cell already captured in a
shadow is still dumped, decided and reported. The engine then waits for a new
seed batch, and ``seed_ready`` rises if no batch is being taken.

If the result link is held not ready, the SPRT stops taking dumped cells once
its result queue is full. Cells are never lost or decided twice; a lane whose
shadow is still full at its next epoch start counts an overrun as in section
"Dwell".

Partition ports
===============

The partition's ports all lie on its west edge. Every input except ``clk``,
``rst_n``, ``scan_en`` and ``scan_mode`` is captured in a register next to its
pin, and every output is driven by a register next to its pin.

===============  ===  ====  ===================================================
Port             Dir  Bits  Function
===============  ===  ====  ===================================================
``clk``          in   1     Core clock
``rst_n``        in   1     Reset from the top's synchronizer, active low
``smp_valid``    in   1     A sample is present, one cycle
``smp_epoch``    in   1     With ``smp_valid``: this sample has ``k = 0``
``smp_i``        in   2     Sample, coded as in section "Samples"
``smp_q``        in   2     Sample
``ld_run``       in   1     Keep the partition clock running
``ld_valid``     in   1     A load, one cycle
``ld_lane``      in   3     Lane of the load, 0 to 5
``ld_data``      in   48    Load record
``dmp_valid``    out  1     A dumped cell, one cycle
``dmp_ready``    in   1     The top can take cells
``dmp_lane``     out  3     Lane of the cell
``dmp_tap``      out  3     Tap of the cell, 0 to 7
``dmp_slot``     out  6     Slot of the lane's block
``dmp_first``    out  1     First cell after an epoch start
``dmp_i``        out  16    In-phase accumulator
``dmp_q``        out  16    Quadrature accumulator
``scan_en``      in   1     Scan shift enable
``scan_mode``    in   1     Test mode
``scan_in``      in   6     Scan chain inputs
``scan_out``     out  6     Scan chain outputs
===============  ===  ====  ===================================================

A load record is laid out as follows.

=====  ====================================================================
Bits   Field
=====  ====================================================================
47     ``park``: park the lane. The other fields are then ignored
46:41  Slot of the block
40:36  PRN minus 1
35:24  ``g0``, below
23:0   ``w = (f * 4,198) >>> 18``, low 24 bits
=====  ====================================================================

The code position at the dwell's first sample carries the code Doppler from the
window's reference sample:
``g0 = (block start phase + 1,023 p + 64 + floor((N r + 2^23) / 2^24)) mod 4,092``
with the code rate ``r = (f * 11) >>> 18`` (12 bits, signed) and
``N = 4,092 E + 1,023 p + 64``, the number of samples from the window's
reference sample (section "Seeds") to the dwell's start sample. ``E`` is the
number of whole common epochs from the reference sample to the epoch start of
the dwell, held at 511 once it gets there.

A load with ``park`` clear makes the lane drop any dwell in progress, slew its
code generator and start at the next ``k = 64``. A park load stops the lane at
once. Neither touches cells already in the shadow. The partition stops its clock
at the root once every lane is parked, every shadow is empty, ``dmp_valid`` is
low and ``ld_run`` is low. The top raises ``ld_run`` at least one sample period before the epoch start
at which a partition with every lane parked is to be loaded, and holds it while
the partition has a lane active.

After each epoch start the partition sends the shadows of the lanes that
captured a dwell, lane 0 first and taps 0 to 7 within a lane, one cell a cycle.
Cells leave in the order in which they were captured: the rest of a burst that
was stopped by ``dmp_ready`` goes first, in its own order, then the lanes that
captured at this epoch start. ``dmp_first`` marks the first cell sent after each
epoch start, whichever it is. A cell is
transferred in every cycle in which ``dmp_valid`` is high. The partition
launches a cell only while its registered copy of ``dmp_ready`` is high, so the
top lowers ``dmp_ready`` while it has room for fewer than 4 more cells. The top
also holds ``dmp_ready`` low from the sample before each epoch start of the
partition until the cycle after it has driven that start, so that no cell is in
flight at an epoch start and both sides agree on which shadows are full. The
partition decides captures and overruns at the edge after its ``smp_epoch`` pin
register. The hold is not applied to the sample at which the common index
starts, because every lane is parked then.
