.. ============================================================================
.. t8_top_met5_open.rst -- top with met5 open over the macros
.. ============================================================================

=====================================================
Run T8: met5 open over the macros, clock port buffers
=====================================================

Run T8 took run T7's placement flow unchanged and changed the global route
and the clock tree's last step (commits 2b9f99b and the one that records
this run).

1. Diagnosis: met5 closed over every macro
==========================================

Run T7's global route left 2,586 overflow, and a probe that removed the four
banks raised the router's met5 resources from 116,036 to 156,555, though
neither the SRAMs' nor the partition's abstract has anything on met5. The
cause is a rule of OpenROAD's global router: where a macro has an
obstruction on the layer under the top routing layer, the top layer is
closed over that obstruction as well. With met5 the top layer of the top,
each partition (met4 obstruction over its whole area) and each SRAM closed
met5 above it, so every net between the west and east halves of the spine
had to pass through the three 100 um channels between the banks, and every
net across a partition had no layer at all.

The detailed router has no such rule. The flow now reads routing copies of
the macro views without their met4 obstruction, and the floorplan draws the
same met4 metal, less each macro's own met4 pins, as the top's routing
obstructions (858 of them), so met4 stays closed over the macros for the
power grid and both routers while met5 opens (``flow/common/route_obstructions.py``,
``flow/rae_top/floorplan.tcl``). Sign-off reads the unchanged copies. The
power grid still reaches every macro: 253 via4 stacks on each partition's
VDD and 14 to 16 on each SRAM's.

.. code-block:: text

   T7:  met5  Horizontal  116036 (probe, 0% adjustment)
   T8a: met5  Horizontal  226015  138541  38.70%
   T8b: met5  Horizontal  226015  226015 - straps, adjustment 0

2. Global route
===============

The global-route cell is 6.9 um, which holds 7 met4 and 2 met5 tracks; the
router rounds each derated capacity down, so the adjustment of 0.10 took one
met5 track in two. met4 and met5 now keep every track.

=========  ===========================  ========  ==========  ===========
Step       Change                       Overflow  Time        Func WNS
=========  ===========================  ========  ==========  ===========
T7         met5 closed over macros      2,586     9 min       n/a
T8a        met5 open                    1,035     9 min       -8.84 ns
T8b        met4, met5 adjustment 0      218       4 min       -2.92 ns
=========  ===========================  ========  ==========  ===========

Func WNS is the slow corner in mode ``func`` with the global router's
parasitics and no repair at this stage. In T8a the worst nets carried 1.2 pF
(detours of several millimetres round the bank column); in T8b the worst
path is a scheduler path through two unbuffered long wires (0.69 pF and
0.62 pF), which the flow's repair after global route buffers.

With the overflow this low the whole global route takes 4 minutes, so the
flow's repairs after it and the antenna repair now run whenever the first
route leaves at most 500 overflow summed over its congestion report (T8b:
97; T8a: 893).

3. Clock ports
==============

The tree's root buffer stands at the middle of its sinks, above the lowest
bank, and the ``clk`` port at the middle of the south edge under that bank
drove the wire round the bank itself. With global-route parasitics the port
net carried 0.25 pF and 1.9 ns of slew from its ``buf_2`` model driver,
against the SDC's 1.5 ns. A ``clkbuf_16`` next to each clock port now takes
the wire (``flow/rae_top/clock_tree.tcl``), ahead of the whole tree:

.. code-block:: text

   [INFO FLW-0967] clk: port buffer clk_port_buffer at (1449.5, 2.7) um
   [INFO FLW-0967] fe_clk: port buffer fe_clk_port_buffer at (5.1, 19.0) um
        1    0.008    0.081    0.059    0.059 ^ clk (in)

After the tree, with placement parasitics, mode ``func`` misses setup on 37
endpoints, -1.21 ns at worst and -12.3 ns in total (T7: 12, -1.04 ns).

4. Antennas
===========

The flow's antenna repair after global route found 1,721 violations,
inserted 1,385 jumpers and 4,067 diodes, and its incremental route of the
cells that the diodes moved had not ended after 20 minutes; the run was
stopped. Most violations are nets into partition and SRAM inputs, whose
run-time views give each input 0.06 um2 of gate. Each such input (614 of
them, clock pins aside) now gets a diode beside it before the global route,
and after the route the top's hook inserts jumpers only, which move no cell
(1,301 jumpers on 1,048 nets). 524 net and 641 pin violations are left to
the flow's diode repair after detailed routing.

5. Global route of the final run
================================

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            526514        180606           34.30%             1 /  0 /  2
   met2            553833        198119           35.77%             0 /  2 / 32
   met3            591321        156926           26.54%             3 /  0 / 59
   met4            448316        105317           23.49%             0 /  2 / 78
   met5            226015         32303           14.29%             2 /  1 / 10
   Took 730 seconds: repair_design -verbose -cap_margin 20 -slew_margin 50
   Took 860 seconds: repair_timing -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose

Overflow 181 (76 summed over the congestion report). After the flow's
repairs, mode ``func`` with global-route parasitics at the slow corner
misses setup on 241 endpoints, -1.08 ns at worst and -47.1 ns in total,
223 of them in the scheduler (-0.61 ns at worst). The worst path runs from
the register file's ``offset_delta`` through a 17-bit ripple of ``maj3``
cells into ``u_sprt3.order_base``, behind a hold buffer of 1.3 ns that the
repair put at the register's output. Hold misses on one endpoint by 0.06 ns
(slow corner).

Two stops on the way: the estimator refused the global routes after the
jumpers (EST-0005), which stopped the first full run at its last report,
and the route stage refused the guides of the incremental routes, which
carry a congestion mark (37,541 of 510,170), at its route check and again
in the detailed router (DRT-0352). The slack report now falls back to
placement parasitics, and ``flow/rae_top/pre_detail_route.tcl`` writes the
marked guides again unmarked.

6. Detailed route and finish
============================

.. code-block:: text

   [INFO FLW-0998] 37541 guides marked congested written again unmarked
   [INFO DRT-0199]   Number of violations = 36809.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 1370.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 3.          (iteration 64)
   Took 2154 seconds: detailed_route ...
   [INFO FLW-0991] routed top before closure: func setup 0.804 ns, hold -1.083 ns (extracted)
   [INFO RSZ-0033] No hold violations found.
   [INFO ANT-0002] Found 639 net violations.

A first route with the flow's diode repair after detailed routing inserted
2,377 diodes, and the second detailed route that the repair starts had 298
violations left after 35 minutes with one thread busy; it was stopped, and
the top now leaves that repair out. The closure hook judged on extracted
parasitics (hold -1.08 ns) but repaired on global-route estimates, which
showed no hold miss, so it changed nothing. The flow's finish wrote the GDS
(``6_final.gds``, 150 MB) at 58% utilization. The picture
``runs/t8_top_routed.png`` is the flow's own routing image of the final
report (``final_routing.webp.png``), scaled to 700 pixels with ImageMagick.

Own timing runs on the routed database (``5_route.odb``, OpenRCX
extraction, one corner a session, no OCV derate):

=============  ==========  =========  ========================
Corner, mode   Setup (ns)  Hold (ns)  Hold endpoints failing
=============  ==========  =========  ========================
ss, func       +0.80       -1.08      252
ff, func       +4.55       -0.47      350
ff, shift      +22.88      -0.47      350
=============  ==========  =========  ========================

The sign-off run's hold check passes (+0.001 ns), so these hold figures of
the own runs are not confirmed by it; the difference has not been
explained. The own runs' worst hold path runs from ``u_sched.u_prefetch.map_rd_addr[9]``,
clocked at 3.19 ns through the scheduler's gate, into ``u_wmap1``'s
address, whose clock pin hangs on the ungated register tree at 5.55 ns
behind twenty delay buffers that the tree builder put in towards the
partitions' insertion delay.

7. Whole sign-off run
=====================

``signoff run signoff/rae_top.toml -j 8`` on the finished database, 23
minutes. Hold passes at +0.001 ns (sign-off figure ``hold_slack_ns``).

.. code-block:: text

   PASS  lock, design, size, bench, coverage, placement, parasitics, corners,
         constrained, exceptions, sdc, power, mutants, levels, goals
   FAIL  structure    fail latch: 24 latches not listed under [[allow]] (scan_lockup_*)
                      fail undriven: clk_port_buffer.A, fe_clk_port_buffer.A
                      fail drivers: clk, fe_clk
   FAIL  crossings    u_sample_sync.fe_hold_mark (fe_clk) to u_sample_sync.stream_up (clk)
   FAIL  antenna      639 nets break an antenna rule
   FAIL  slack        setup/func/ss_100C_1v60: -1.3476 ns, u_regs.offset_delta[1] to
                      u_sprt3.order_base[16]; 307 of 17774 endpoints miss
                      pulse_width/func/ss_100C_1v60: -1.4537 ns, u_sample_sync.part_pre_epoch[3]/CLK
   FAIL  grid         448 supply pins are on no net (spare_*)
   FAIL  gatesim      synth/test=workload, switch, resets, sweep: fail from seed2, seed3
   FAIL  clocks       port_skew/func/ss: 1.5987 ns (at most 0.5); slew/func/tt: 3352.3 ps (at most 150)
   FAIL  macros       the obstructions on met4 differ from the LEF the layout was made with
   FAIL  equiv        24 of 638 macro inputs differ: u_corr*/scan_in[*]
   FAIL  rtl          17 of 8639 registers' next states are undecided
   FAIL  routing      Min_Area/met3: 2891; NS_Metal/met1: 3; Short/met4 and Metal_Spacing/met5: net1933
   PASS  lvs          12 of 12 items passed
   FAIL  drc          m1.1: 6; m3.6: 2891; m5.2: 1
   ERROR ir           the current of spare_0_0 ... and 109 more cannot be counted (supply pins on no net)
   ERROR electrical   [[timing.macro_pin]] u_wmap*/u_macro/* matches no macro or pad pin
   ERROR record       runs/signoff.csv has no row for rae_top
   SIGNOFF FAIL rae_top (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure,
         crossings, macros, grid, routing, antenna, ir, drc, slack, clocks, electrical, record

Each failure stands in ``signoff/pending`` with its cause. Fixed for the
next run: the port nets keep the port names (structure), the lockups are
listed and the epoch mark joins its crossing, the spare gates' supplies are
joined (grid, ir), the SRAM pins are named as the flat netlist has them
(electrical), sign-off reads the routing copies of the macro views
(macros), and the closure hook no longer extracts, since the extraction
dropped the router's patches (routing, minimum area). Open without a fix
yet: setup behind the hold buffer, clock slew
and port skew, antennas, the gate-level failure with random initial state
(review finding V2), and the equivalence points of the scan lockups and of
the prefetch registers.

8. Next steps from this run
===========================

* Hold at the SRAMs, if the own runs' figures stand against sign-off's:
  ``clock_tree.tcl`` hangs each SRAM clock pin on the
  nearest ungated leaf; it should take the leaf whose arrival is nearest
  the arrivals of the registers at the SRAM's pins (the scheduler's and the
  window builder's gated trees), which the extraction puts 2.4 ns earlier.
* The flow's repairs judged hold and setup on global-route estimates, which
  differ from the extraction by more than a nanosecond on this top (setup
  -1.08 ns estimated against +0.80 ns extracted; hold clean estimated
  against -1.08 ns extracted). A closure stage that reads a SPEF written by
  a separate extraction session, so that the router's patches survive,
  would repair on the routed figures.
* Clock slew: 577 clock pins over 150 ps at tt; the tree's leaf clusters
  and the re-hung SRAM and threshold-gate pins load single leaves.
* Antennas: a repair after detailed routing that places diodes in free
  sites without moving other cells, so that its route stays incremental.
