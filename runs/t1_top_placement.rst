.. ============================================================================
.. t1_top_placement.rst -- first top placement and clock tree
.. ============================================================================

=============================================
Run T1: top placement and clock tree (RTL V8)
=============================================

The top was synthesized from RTL V8 (commit 09db1e1), 34,028 standard cells
and 9,261 flip-flops, with the partitions as the abstract of run C3 (same
pins as C4) and the six SRAMs as run-time copies of the kit's views. The
floorplan is 2,470.20 x 1,901.28 um (1.2992:1). The partitions are placed
by fixed origin, west copies MY and east copies R0, with 29.92 um channels.
The banks are stacked in the spine with channels of 59.46, 60.14 and
59.46 um and soft blockages over them, and the window maps sit at
y = 183.07 um so that their port-0 pins face the logic. The floorplan rules
check passed on the placed database (``check-rules-top``): pins on their
edges, orientations as planned, 25 scan chains, the longest 1,099 flip-flops
with one lockup latch.

Placement took four attempts, each stopped on a cause found in its logs:

* Timing-driven global placement stalled in the resizer's delay calculation
  on ``scan_en`` (8,746 pins) and the synchronized core reset (3,095 pins).
  The floorplan script now builds a buffer tree for each by unit.
* The first complete placement left the boundary registers 1,050 to
  2,020 um from the partition pins they drive. The hook
  ``flow/rae_top/pin_registers.tcl`` moves every register that drives or
  captures a partition or SRAM pin beside that pin after global placement,
  and a register shared by several pins to the middle of its pins.
* Detailed placement failed on 1,496 tap cells inside the macro halos
  (DPL-0033). The rows under the halos are now cut before tap insertion.

The placed design then showed 2,462 failing endpoints at the slow corner
with ideal clocks. Grouped by unit with placement parasitics, they are
almost all in the four SPRT updaters.

==========  =================  =================
Unit        Failing endpoints  Worst slack (ns)
==========  =================  =================
u_sprt0     226                -4.32
u_sprt1     230                -2.12
u_sprt2     235                -4.30
u_sprt3     234                -1.92
u_sched     7                  -1.27
==========  =================  =================

The path is the SPRT decision stage: the increment, the 24-bit sum and the
two threshold compares, mapped by ABC as ripple majority chains, then the
saturation and state mux into the bank write data (19.8 ns before repair).
The cause is in the RTL, not in placement, so the fix is a restructured
decision stage with the same latency (the reload path is at its 60-cycle
limit). The remaining failing endpoints at the sample synchronizer and the
front-end reset are paths from ``clk`` to ``fe_clk`` through ``scan_en`` and
``scan_mode``, which exist only in the flow's own timing, where those ports
are left free so that shift paths get hold repair. Sign-off holds both
ports by case analysis.

After the clock tree (95 clock gates, partitions on the macro tree, 456 hold
and 109 setup buffers) the figures with placement parasitics are listed
below.

======  ==============  ==============  ==============
Corner  Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)
======  ==============  ==============  ==============
ss      -5.39           -5,409          +0.113
ff      +2.75           0               +0.047
======  ==============  ==============  ==============

The run was taken on to global routing and stopped there, because it did
not converge: the total overflow stayed near 50,000 after the first 30
extra iterations and again with the clock's non-default rules dropped. The
overflow lies in the south strips (5,047 and 4,786 in 250 um tiles under the
window builder in the west and the result unit in the east) and across the
spine over and between the banks (1,300 to 2,000 a tile). All east-west
traffic between the scheduler, the SPRT updaters and the partitions crosses
the spine through the three 60 um bank channels and met5 only. The next
floorplan has to give that traffic room (wider bank channels, the scheduler
and result logic nearer the partitions they serve, or fewer wires across,
for example a load record per column instead of one shared register).
Detailed routing and sign-off of the top were not run. The early sign-off
run on the placed database (``int_top_early_placed``) passed lock, taps,
sdc, constrained and exceptions.
