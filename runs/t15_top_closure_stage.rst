.. ============================================================================
.. t15_top_closure_stage.rst -- run T15 of the top
.. ============================================================================

=====================================================
Run T15: the top with a closure stage of its own
=====================================================

1. Inputs
=========

T15 rebuilds the top from synthesis in a new build folder, on partition
C8's views (the partition rebuilt from the same inputs as C7, whose whole
sign-off run passes with every figure equal to C7's). Its inputs up to the
global route equal T14's, and the flow repeated T14 there: the clock tree
step reported the 340 port-register clock pins from 5.98 to 7.75 ns against
a mean of 6.51 ns for all the top's registers (placement estimates), and the
global route left 166 overflow, 1,435 antenna jumpers on 1,206 nets and 614
diodes at partition and SRAM inputs.

Two flow changes follow the global route (commits bb80e70 to 32999e3):

* the route stage no longer repairs timing nor routes the shorts' nets
  again; it only reports its estimated slacks;
* a closure stage of its own (``flow/common/closure.tcl``) works on the
  saved routed database as an engineering change, with each corner
  extracted in a session of its own, and the top's port-register clock
  step (``flow/rae_top/closure_clocks.tcl``) before its timing repair.

2. Detailed route
=================

The router took 40 minutes on eight threads and ended with 10 violations,
all shorts, on three nets that reach the bottom pin row of bank 3
(``u_bank3.u_macro``, bottom edge at y = 191.91 um):

.. code-block:: text

   net1401                         met4 against the bank's obstruction at (1255.2, 192.5) um,
                                   met5 against VSS at (1254.5, 191.3) and VDD at (1254.5, 216.0) um
   u_sched.u_prefetch.desc_step[4] met4 against the obstruction at (1605.7, 192.5) and (1272.7, 192.5) um,
                                   met5 against VSS at (1605.1, 191.3) and (1272.0, 191.3) um

The grid's met5 straps lie every 54.4 um from 27.2 um, so one strap covers
y = 188.8 to 192.0 um, under the bank's pin row. The router reaches these
met4 pins through via4 from met5 and lands on the strap and on the
obstruction between the pins. The route stage's own estimate was setup
-0.995 ns and hold -0.143 ns, as in T14.

3. Closure stage
================

The extracted slacks before the change were setup -1.785 ns in mode func
(TNS -103.9 ns, 296 endpoints) and hold -0.147 ns in the flow's view: the
setup figure equals T14b's sign-off figure (-1.790 ns), where the global
routes' estimate gave -0.995 ns.

The port registers lay from 7.087 to 9.451 ns against a mean of 7.668 ns
for all the top's registers (extracted, ss), 69 of 339 outside 0.4 ns of
the mean. On placement estimates the same tree gave a mean of 6.52 ns:
extraction adds 1.15 ns to the mean. The latest, ``u_sprt2.bank_wr_data``,
hang below two clkbuf_16 of 1.0 and 0.9 ns (an 840 um net of the SPRT
updater's gated tree); the other late ones below the tree step's pad and
distant-sink buffers, as on placement estimates. The clock step put 41
late registers on 11 new branches and 13 clock buffers ahead of 9 early
leaf nets.

The stage stopped three times before it routed:

============================================  =====================================================
Stop                                          Fix
============================================  =====================================================
EST-0104 in the setup repair, after a         the repair works on the extracted parasitics as read
global-route estimate over the extracted      (commit 6a66bb9)
parasitics
DRT-1231, ``u_sched.live[239]/RESET_B``       the nets of every cell within 5 um of a changed cell
without an access point, after 193 cells      are routed again too, with a whole route from the
were resized and 52 hold buffers added        guides should a pin still lack access (commit 32999e3)
============================================  =====================================================

On the second attempt the setup repair took the extracted WNS from
-1.785 to -0.757 ns (7 endpoints left, worst ``u_corr1/rst_n``; the
rebuffering of four drivers failed with RSZ-0075), and the hold repair
took the flow's view from -1.258 ns after the clock moves to +0.051 ns
with 52 buffers.

On the second attempt the stage stopped again with DRT-1231 on the same
pin, although ``u_sched.live[239]`` itself was neither resized nor moved
and the nets of every cell within 5 um of a changed cell had lost their
wires (3,239 nets). Its fallback then routed every signal net again from
the guides: 64 iterations in 74 minutes on eight threads, ending with 14
violations, and check_antennas read 706 nets. The finishing stage then
stopped in the final report's supply check:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (787.280um, 1214.670um) - (789.595um, 1216.400um), layer: met5.
   [WARNING PSM-0039] Unconnected instance wire459/VPWR at location (788.437um, 1215.535um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The setup repair had sized the global route's repeater ``wire459`` from
``buf_6`` up to ``probec_p_8``, a probe cell with metal on every layer,
since the closure session had not set the platform's don't-use cells as
the flow's own stages do. The stage now sets them (commit 936c761).

4. Run T15a: a trial sign-off of the first closure
===================================================

The first closure's database was finished on a copy (the flow's finishing
targets with the final report's IR step left out) and judged by a whole
sign-off run of the top's configuration with its files pointed at that
copy (``build/signoff_runs/t15a``, not recorded). 21 checks pass, among
them levels on partition C8, equivalence, the RTL match, structure,
crossings, bench, coverage, mutants, gate-level simulation, placement,
macros and power (100.6 mW). The items that fail:

.. code-block:: text

   clocks      slew/func/tt_025C_1v80: 427.13 ps (at most 150), u_result.u_queue.write_ptr[4]/CLK; 45 of 8648 pins over
   slack       setup/func/ss_100C_1v60: -2.1152 ns, u_sprt3.decided_lane[1]/Q to u_sched.sel_own[3]/D; 68 of 17910 endpoints miss
               hold/func/tt_025C_1v80: -0.044233 ns, u_sprt2.clearing/Q to u_sprt2.bank_wr_data[31]/D; 13 endpoints
   routing     8 shorts: net1401 and u_sched.u_prefetch.desc_step[4] at bank 3's pin row, net3221 at bank 1's,
               _06106_ at the probe cell _27955_
   lvs         2 opens and 3 shorts, at the two probe cells and the router's shorts
   drc         m3.2, m4.2 and m5.2 spacing, 4 in all, at the two probe cells
   grid, ir    VDD and VSS cut at the two probe cells; the drop was not computed
   antenna     706 nets
   electrical  86 pins over the slew limit at ss (worst wire850/A 5.68 ns), 18 over capacitance

Every port-register skew item passes, at ss, tt and ff in both modes:
the clock step's branches and delays hold the 339 port registers within
0.5 ns of the mean of all the top's registers, where T13's sign-off read
2.21 ns. The clock-pin slew that fails lies behind the result queue's
control gate, which the tree step (FLW-0975) left driving its 17 registers
directly over 199 by 193 um; the closure stage now gives such a gate's net
a clkbuf_16 (commit dffb6a5). The setup figure is worse than the
closure's own -0.757 ns after its repair because the fallback routed the
whole level again after the repair was judged, on routes that the repair
had not seen.

The own checks on T15a's final netlist and sign-off output:

==============================  ==================================================================
Check                           Result
==============================  ==================================================================
``check-scan-top``              pass: 25 chains shift intact, longest 1,098 flops
``check-control-x-top``         pass: reg_ack, res_valid and seed_ready known in 3,012 cycles
``check-clock-tree-top``        pass at ss, tt and ff: every partition's port registers within
                                0.8 ns of the top registers facing them; top registers 6.58 to
                                9.19 ns at ss, mean 7.34 ns
``check-flat-timing``           fail: setup -2.115 ns at ss in func (TNS -78.1 ns), as sign-off;
                                hold -0.038 ns at ss, -0.093 ns at tt and -0.082 ns at ff in both
                                modes, 0 unannotated nets
faults of the top's scan and    both caught: a scan flop with its scan enable tied low breaks
four-state checks, own runs     chain 16; resets tied inactive leave a control output unknown
==============================  ==================================================================

``check-idle-power`` on T15a's sign-off output fails: the idle run reads
9.58 mW (sequential 0.60, combinational 0.07, clock network 8.91 mW)
against 44.20 mW in the workload, 21.66% against 15%. Run P1's estimate on
the synthesized netlists, without a clock tree, was 4.94%. The tree that
runs in idle, from the root through the delay chains (clkbuf_16) and pad
buffers to every clock gate, costs nearly all of the idle figure; gating
it nearer its root in idle, and building the delay chains of delay cells,
are the design changes it calls for.

5. The second closure of T15, stopped
=====================================

The stage ran again with the platform's don't-use cells left out and the
port-gate nets buffered (commit dffb6a5). Its first steps repeated the
first closure's: extracted setup -1.785 ns and hold -0.147 ns, 69 port
registers outside the window, 41 of them on 11 new branches and 13 clock
buffers on 9 early leaf nets, one gated clock net given a clkbuf_16; the
setup repair sized 164 cells (no probe cell) and reached -0.757 ns, the
hold repair added 52 buffers and reached +0.051 ns. The incremental route
stopped again with DRT-1231 on ``u_sched.live[239]/RESET_B``, and the
fallback routed the whole level again from the guides. Its violations
went 45,271, 18,075, 16,812, 2,946, 655 and then between 32 and 103 from
the 12th iteration on; the 50th iteration stood at 20% with 101
violations for 50 minutes with three threads busy, and the run was
stopped there. No database of this closure was written, so T15 has no
finished top, and the figures of this session are T15a's.

6. What the runs call for
=========================

* DRT-1231 on a cell that the closure neither resized nor moved, whose
  neighbours' nets had lost their wires, is not understood. The fallback
  (every signal net routed again) costs over an hour, undoes the routes
  that the timing repair was judged on (setup -0.757 ns in the closure,
  -2.115 ns at sign-off) and converged worse than the route stage did.
  The next closure should find the cell that blocks the pin, by the
  router's pin-access report for that one instance, before any reroute.
* The shorts at the bottom pin rows of banks 3 and 1 come back in every
  route since T13: the met5 straps every 54.4 um from 27.2 um run under
  both rows. Moving the met5 pattern or the banks by a few microns, so
  that no strap lies under a pin row, is a floorplan change for the next
  run from the floorplan.
* The clock-pin slew at tt and the idle power both lie in the tree step's
  structures (port gates driving their registers directly, delay chains
  and pad buffers of clkbuf_16 and clkbuf_2 that run in idle).
* Antenna repair after detailed routing has not been tried at the top
  since run T8; the engineering change's antenna rounds are to be held to
  its own nets.

7. Run T15c: the closure with the pin-access step
=================================================

The closure stage was run a third time on T15's routed database (commit
c3f16e7). Where the router names pins without access point (DRT-1231), the
stage now takes its own log of the router (``tee -variable``), destroys
the wires of the nets of that cell, of the cells within 5 um of it and of
the nets whose guides pass within 5 um, and routes again, up to five
rounds, before it falls back to the whole level (FLW 999, FLW 994). It
writes ``5_4_closure_placed.odb`` before the router, so that the router can
be tried again alone.

.. code-block:: text

   extracted before the change     setup -1.785 ns, hold -0.147 ns
   port registers                  69 outside the window, 41 late on 11 new branches,
                                   13 clock buffers, 1 gated net buffered
   setup repair                    164 resized, 12 cloned, 35 pin swaps: -0.757 ns
   hold repair                     52 buffers: +0.051 ns
   changed cells, rerouted nets    204, 3,261
   DRT-1231                        one round, at u_sched.live[239], 85 nets routed again
   router                          12 violations (6 shorts on met4, 6 on met5)
   check_antennas                  710 nets, 882 pins
   after the closure (estimate)    setup -0.208 ns (TNS -1.02 ns), hold -0.241 ns (TNS -16.84 ns)

The pin-access step worked: one round of 85 nets, and the route finished
where T15's second closure had stalled for over an hour. The layout
picture of the finished top is byte for byte that of T15
(``runs/t15_top_routed.png``), so no new one is committed.

A whole sign-off run of the finished T15c top (``signoff run
signoff/rae_top.toml --record``) was started and read while it ran: lock,
design, size, bench, structure, crossings, equivalence, coverage,
placement, parasitics, corners, power, gate-level simulation, macros,
exceptions, constraints, SDC and RTL passed, and grid and IR passed (no
cut-off supply, since the closure no longer uses probe cells). Its open
items as read:

.. code-block:: text

   antenna                 710 nets, worst _00064_ on met3, 534.69 against 400
   electrical, ss          slew on 85 pins (worst wire850/A 5.824 ns), capacitance on 18
                           (worst wire851/X 861.8 fF)
   electrical, tt and ff   tt 41 slew and 6 capacitance; ff 7 and 1
   setup, func, ss         -2.1475 ns on 70 of 17,910 endpoints (TNS -79.42 ns),
                           worst u_sprt3.decided_lane[1] to u_sched.sel_own[3]
   hold, ff                -0.0014 ns on 1 endpoint in func and shift
                           (u_sprt3.bank_wr_addr[8] to u_sched.u_prefetch.table_bin[0])
   clock-pin slew, tt      243.48 ps on 45 pins (T15a: 427 ps), worst u_regs.wdata_pin[30]
   port-register skew      pass at every corner, both modes
   routing                 4 shorts on met4 and 6 on met5: net1401 and
                           u_sched.u_prefetch.desc_step[4] at bank 3's bottom pin row
                           (y about 192.6 um), net3051 at bank 2's (y 708.45 um), VDD and VSS

The machine that held the run stopped before the sign-off run reached its
verdict, and its build folder was lost with it: no T15c row reached
``runs/signoff.csv``, the drc, lvs, levels and mutants items were not read,
and the own checks were not run on T15c. The figures above are those read
from the run's output before the stop.

What T15c shows:

* The worst setup path at sign-off is the same as T15a's (-2.15 ns against
  -2.12 ns), while the closure's own estimate after its route was -0.208
  ns. The closure repairs on the extracted parasitics of the route it
  repairs, yet the worst path at sign-off is as bad as before its
  repairs; the path was not read before the run was lost, and is to be
  read on the next finished top.
* The shorts that the run listed lie at SRAMs' bottom pin rows under met5
  straps. The met5 offset is now chosen from the placed macros (commit a16635b), 3.6 um
  clear of every SRAM pin row on the current floorplan (FLW 904 in the
  floorplan log), for the next run from the floorplan.
* The clock-pin slew at tt fell from 427 to 243 ps with the port-gate net
  buffered, still over 150 ps.

8. Idle power, read on T15a
===========================

The idle figure (9.58 mW, of it 8.91 mW in the clock network) was taken
apart by the instances of the idle run's power report on T15a's sign-off
output: the delay chain that matches the top register tree's root to the
partitions' insertion delay (91 buffers, 2.57 mW, mostly the switching of
about 0.33 pF of wire a buffer), the distant-sink buffers (718 cells, 1.38
mW), the partitions' own clock cells (1.24 mW, 0.31 mW each), the pad
buffers (183 cells, 1.09 mW), the leaf buffers (0.72 mW), the upper levels
of the top register tree (0.68 mW) and the port buffers (0.17 mW). The limit
is 6.63 mW (15% of 44.20 mW); the top's ungated register tree and its delay
chain alone exceed it. Only a gate on the top's register tree in idle, an
RTL change, would meet the limit; it is not made in this pass.
