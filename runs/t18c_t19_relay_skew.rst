.. ============================================================================
.. t18c_t19_relay_skew.rst -- runs T18c to T18e and T19: clock relays, sink slew, useful skew
.. ============================================================================

============================================================================
Runs T18c to T18e and T19: clock relays, sink slew, useful skew, antennas
============================================================================

1. What T18b left open
======================

Run T18b's recorded sign-off run (``t18b_top_buffers_guides.rst``) was
OPEN on three items: setup by 0.099 ns on 7 endpoints, clock-pin slew at
tt on 24 pins (203 ps against 150 ps), and 5 antenna nets. Each was read
again on T18b's sign-off database, with the sign-off run's own extracted
parasitics, before anything was changed.

Clock-pin slew. STA at tt listed the 24 pins and their nets:

===========================  =================  =======  ===========  ======================
Net                          Driver             Pins     Slew at tt   Driver to registers
===========================  =================  =======  ===========  ======================
clkbranch_net_17             clkbuf_8           4        203 ps       500 um
clkbranch_net_1              clkbuf_16          1        175 ps       567 um
clkbranch_net_15             clkbuf_8           1        169 ps       535 um
clkbranch_net_0              clkbuf_16          1        163 ps       460 um
clkbranch_net_2              clkbuf_16          1        159 ps       640 um
clkslew_net_0                clkbuf_16          16       153-157 ps   spread over 200 x 190 um
===========================  =================  =======  ===========  ======================

The five ``clkbranch`` nets are branches of the closure's port-register
step (``flow/rae_top/closure_clocks.tcl``): one buffer at the driver of an
earlier net, so that the earlier net gains no wire, driving a group of
registers up to 700 um away. ``clkslew_net_0`` is the buffer that the
same step puts at the result queue's control gate. The same nets read 249
to 332 ps at ss, while the step's weak-driver rule looked only at drivers
smaller than clkbuf_16 with more than 0.22 ns, and ran before the branches
were made.

Setup. The worst path is the lane scheduler's clock-gate enable: it
leaves ``u_sched.lane_active[23]`` (clocked 8.47 ns at ss, below the gate)
and crosses the spine and back through eleven buffers and six gates to
``u_sched.u_gate.u_icg/GATE`` (its clock pin at 4.43 ns at ss), 8.9 ns in all, on
placement that spreads its fan-in over 1,000 by 1,000 um. The other six
are ``u_sched.sel_lane[1]`` to load-phase registers. Both launch
registers have 0.94 and 1.21 ns of slack on the paths into them.

Antennas. Each closure round repairs the antennas of its input and then
routes again; the 5 nets were those of round 5's own route.

2. Changes
==========

Commit aab7f45 (with 733a5b5):

* a branch whose registers lie more than 150 um from its buffer gets a
  relay: the buffer at the earlier net's driver becomes a clkbuf_16
  driving the wire, and a second clkbuf_16 at the registers' middle drives
  them; the branch's expected arrival counts the relay (0.25 ns);
* clock nets whose sinks read more than 0.23 ns of slew at ss (about
  145 ps at tt) are relayed where their registers lie more than 150 um
  from the driver, and otherwise have their registers shared between two
  clkbuf_16 at the middles of their halves; nets with any sink other than
  registers keep the rules of before;
* useful skew: each register that launches a failing path in func at ss,
  and is no port register, moves to a new branch of an earlier net of its
  own gating domain, earlier by the miss and 50 ps, by at most 0.35 ns
  and by no more than the slack of the paths into it less 0.1 ns; at most
  20 in one round, worst first;
* the closure's route repairs its own antennas after the route (diodes,
  every placed cell locked, the route run again, twice at most), as the
  flow's own route stage does.

The slew rule and the skew step were first run on T18b's sign-off database
with its sign-off parasitics, without a route: the slew rule named the six
nets of the table (five relays, one shared), and the skew step moved
``lane_active[23]`` and ``sel_lane[1]``. A trial of the skew step that read
pin slacks while it held timing paths stopped OpenSTA (an out-of-range
path arc); the step now reads the launch registers first and their pins
after.

Commit d9592a7: a slew buffer that cannot be inserted is warned of and
skipped (run T19, section 5).

The engineering change (``eco/eco.tcl``, commit aab7f45) extracts its
routed database at both corners, repairs slew and hold on the nets of the
change alone on those parasitics, and routes the new buffers' nets again.
It has not been run at the time of this record.

3. Run T18c: T18b with the sixth and seventh closure rounds
===========================================================

T18c is T18b's last closure database (``5_8_closure.odb``) with more
rounds of the closure stage, each run outside ``make`` as T18b's were, in a
worktree of commit 715b49c with the flow files of commit aab7f45
(``CLOSURE_CLOCKS`` 1, 6 threads; the cap of commit 733a5b5 was copied in
while the round ran, and changes nothing with two launch registers). The sixth round (``5_9_closure``) read:

.. code-block:: text

   [INFO FLW-0980] routed rae_top before closure: func setup -0.081 ns (TNS -0.14), hold 0.003 ns (TNS 0.00), extracted
   [INFO FLW-0984] port-register clocks: 339 port registers from 7.255 to 8.245 ns, mean of all registers 7.766 ns, 9 outside +/-0.40 ns
   [INFO FLW-0980] antenna repair: 5 nets over the rule, 6 diodes
   [INFO FLW-0949] useful skew: u_sched.lane_active[23]$_DFFE_PN0P_ (launches -0.081 ns) from 8.445 to about 8.359 ns, on a branch of clknet_5_15_0_u_sched.gclk
   [INFO FLW-0949] useful skew: u_sched.sel_lane[1]$_DFFE_PN0P_ (launches -0.022 ns) from 8.434 to about 8.348 ns, on a branch of clknet_5_15_0_u_sched.gclk
   [INFO FLW-0950] clock nets over the sink slew limit: 5 relayed to their registers, 1 shared between two buffers
   [INFO FLW-0985] port-register clocks: 4 late registers on 4 new branches, 1 without an earlier net within 700 um, 10 clock buffers on 6 early leaf nets
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO FLW-0980] nets routed again: 643
   [INFO FLW-0954] closure route: 4 nets over the antenna rule after the route, 5 diodes (pass 1)
   [INFO FLW-0980] routed rae_top after closure: func setup -0.010 ns (TNS -0.01), hold 0.047 ns (TNS 0.00), extracted
   [INFO FLW-0984] port-register clocks: 339 port registers from 7.381 to 8.195 ns, mean of all registers 7.740 ns, 1 outside +/-0.40 ns

Its route came to no violation, and so did the route again after the
five diodes (374 violations at first, about 35 minutes), after which no
net was over the antenna rule.

The seventh round (``5_10_closure``, from the sixth) moved
``lane_active[23]`` once more, from its relay of the sixth round (8.345
ns) to a new branch expected at 8.30 ns. Extraction read 8.452 ns and
setup -0.137 ns on that path, worse than its input, so the round was set
aside and the sixth round's database was finished instead (section 4).
The skew step now moves a register that is alone below a relay of an
earlier round to the relay's input net, whose arrival it reads, and takes
the relay out (commit 217e51a); on the sixth round's database it reads
8.104 ns there for ``lane_active[23]``.

Two trials of a seventh round from the sixth round's database with that
step stopped in the closure's placement check:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (2).
    clone5915 (sky130_fd_sc_hd__clkbuf_16) overlaps TAP_TAPCELL_ROW_46_4972 (sky130_fd_sc_hd__tapvpwrvgnd_1)
    hold5761 (sky130_fd_sc_hd__dlygate4sd3_1) overlaps clone5915 (sky130_fd_sc_hd__clkbuf_16)
   [ERROR DPL-0033] detailed placement checks failed.

``clone5915`` is a clone that the setup repair made; the legalizer left it
where it was, with no displacement, also in the second trial, which freed
the 33 unchanged cells within 10 um of it (commit 217adeb). The setup
repair of the closure makes no clones since commit 43a370b, which also
makes every changed cell movable before the legalizer.

4. Sign-off of T18c
===================

The sixth round's database was finished by the flow (``do-finish
do-gds``). A run of the slack, clocks, antenna and electrical groups first
(``--only``, its own output folder) gave setup -0.0167 ns on 4 endpoints
and passes on the other three groups, which then failed only on the
pending rows for antenna and clocks that T18b had left. Those two rows
were taken out, the slack row written with T18c's figure, and the whole
run was made with ``--record`` in the worktree of the rounds (without a
lock there, so the lock item is N/A):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 624 s
   PASS  electrical   19 of 19 items passed, 678 s
   OPEN  slack        44 of 45 items passed, 684 s
           fail setup/func/ss_100C_1v60: -0.016747 ns (at least 0), u_sched.lane_active[23]$_DFFE_PN0P_/Q to u_sched.u_gate.u_icg/GATE; 4 of 17910 endpoints miss, by 0.03648 ns in all
   PASS  clocks       16 of 16 items passed, 996 s
   PASS  ir           2 of 2 items passed, 1134 s
   PASS  routing      6 of 6 items passed, 1426 s
   PASS  lvs          12 of 12 items passed, 1854 s
   PASS  mutants      2 of 2 items passed, 2529 s
   PASS  drc          3 of 3 items passed, 2936 s
   SIGNOFF OPEN rae_top (not signed off): 29 passed; open: slack; not applicable: lock, frozen, rebuilt, record

==========================================  ===================  ===================
Item                                        T18b                 T18c
==========================================  ===================  ===================
Setup in func at ss                         -0.099 ns, 7 ends    -0.017 ns, 4 ends
Setup TNS                                   -0.224 ns            -0.036 ns
Hold (worst corner)                         +0.047 ns            +0.046 ns
Clock-pin slew at tt                        203.0 ps, 24 pins    within 150 ps
Antenna nets                                5                    none
Routing, LVS, DRC, IR, electrical           pass                 pass
Cell area                                   632,537 um2          633,256 um2
==========================================  ===================  ===================

The four endpoints that miss:

.. code-block:: text

   -0.0167 u_sched.lane_active[23]$_DFFE_PN0P_ -> u_sched.u_gate.u_icg
   -0.0147 u_core_reset.sync$_DFF_PN0_ -> u_builder.g_map[0].g_sat[15].u_entry_gate.u_icg
   -0.0029 u_sched.load_gen[9]$_DFFE_PN0P_ -> u_sched.load_phase[105]$_DFFE_PP_
   -0.0021 u_sched.load_gen[9]$_DFFE_PN0P_ -> u_sched.load_phase[99]$_DFFE_PP_

The first is the clock-gate enable, whose launch the skew step moved
about 0.1 ns earlier; ``u_core_reset.sync`` is a port register, which the
skew step does not move.

5. Run T19: make rae_top from the clock tree
============================================

``make rae_top`` (8 threads) rebuilt the top from its clock tree at
commit c6cd82e (section 8 of ``t18b_top_buffers_guides.rst``). Its first
closure round, with the closure of commit f4607a8, ended at:

.. code-block:: text

   [INFO FLW-0980] routed rae_top after closure: func setup -1.674 ns (TNS -20.18), hold -0.556 ns (TNS -19.11), extracted
   [INFO FLW-0984] port-register clocks: 339 port registers from 7.057 to 8.463 ns, mean of all registers 7.941 ns, 64 outside +/-0.40 ns

against -1.108 ns of setup and -0.080 ns of hold before it: the round
added 124 antenna buffers and 107 hold buffers, moved 147 port registers'
clocks on placement estimates, and routed 5,711 nets again, and the worst
path (from ``u_sched.part_gen[3]``) and the hold misses were not read
further. Its second round, with the closure of commit 733a5b5, stopped in
its slew-buffer step:

.. code-block:: text

   [INFO FLW-0929] slew buffer slew_buffer6182 on net6069, 2 loads 426 um from the driver
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net454

since net454's driver was one of the round's own antenna buffers, which
are do-not-touch. Commit d9592a7 skips such a net with a warning. Since
the closure's files had changed, ``make rae_top`` then started the first
round again from the routed database with the closure of commit d9592a7;
its route after its own antenna diodes (109 nets, 452 diodes) stood at
1,232 violations in its third iteration when T19 was stopped, to give the
machine to T18c's rounds and sign-off. T19 has no finished top; ``make
rae_top`` at this commit runs its three closure rounds again from the
routed database.

6. Run T18d: a seventh round on T18c
====================================

The seventh round with the closure of commit 43a370b (``5_11_closure``
from T18c's ``5_9_closure``, 8 threads, in a build folder of its own so
that T18c's sign-off run kept its inputs) read:

.. code-block:: text

   [INFO FLW-0980] routed rae_top before closure: func setup -0.010 ns (TNS -0.01), hold 0.047 ns (TNS 0.00), extracted
   [INFO FLW-0949] useful skew: u_sched.lane_active[23]$_DFFE_PN0P_ (launches -0.010 ns) from 8.345 to 8.104 ns, its relay of an earlier round taken out
   [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
   [INFO FLW-0980] nets routed again: 37
   [INFO FLW-0980] routed rae_top after closure: func setup 0.032 ns (TNS 0.00), hold 0.049 ns (TNS 0.00), extracted

and its route left no net over the antenna rule. Finished by the flow,
it was judged by a sign-off run of the slack, clocks, antenna and
electrical groups (``--only``): setup +0.0169 ns at ss, hold +0.046 ns,
clock-pin slew 139 ps at tt, no antenna net, and port-register skew
0.431 ns, but

.. code-block:: text

   fail slew/func/ss_100C_1v60: 5 pins over; worst core_rst_n_tree_buffer_0_22/A 3 ns (at most 1.5), core_rst_n_tree_buffer_0_20/A 3 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst split/X 164.6 fF (at most 81.49)

``split`` is the buffer that the setup repair put on a branch of the core
reset's tree, sized on a net that had no extracted parasitics yet, so
without its 382 um of wire. The closure's repairs before the route read
the extracted parasitics of the input, and a net made by a repair has
none, so a buffer of the setup repair on a long net is sized on its pins
alone. An eighth round (``5_12_closure``, ``CLOSURE_CLOCKS`` 0) takes it
as its input, where the net is routed and extracted: its slew step put a
buf_8 halfway on that net (``slew buffer slew_buffer5917 on net, 4 loads
382 um from the driver``), and no setup repair ran, since setup was met.

7. Run T18e: the eighth round, and its sign-off
===============================================

The eighth round (``5_12_closure`` from T18d's ``5_11_closure``,
``CLOSURE_CLOCKS`` 0, the closure of commit 43a370b) read:

.. code-block:: text

   [INFO FLW-0980] routed rae_top before closure: func setup 0.032 ns (TNS 0.00), hold 0.049 ns (TNS 0.00), extracted
   [INFO FLW-0929] slew buffer slew_buffer5917 on net, 4 loads 382 um from the driver
   [INFO FLW-0980] cells new or resized: 3
   [INFO FLW-0980] nets routed again: 44
   [INFO FLW-0980] routed rae_top after closure: func setup 0.032 ns (TNS 0.00), hold 0.051 ns (TNS 0.00), extracted

Its route came to no violation and left no net over the antenna rule. It
was finished by the flow and judged by a whole sign-off run with
``--record``, with a pending list that had no row for the top's
sign-off items, in the build folder of T18d and T18e, where there was no
lock to compare, so that its lock item was N/A:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 252 s
   PASS  electrical   19 of 19 items passed, 521 s
   PASS  slack        45 of 45 items passed, 525 s
   PASS  clocks       16 of 16 items passed, 757 s
   PASS  routing      6 of 6 items passed, 904 s
   PASS  ir           2 of 2 items passed, 1216 s
   PASS  lvs          12 of 12 items passed, 1777 s
   PASS  mutants      2 of 2 items passed, 2026 s
   PASS  drc          3 of 3 items passed, 2759 s
   SIGNOFF PASS rae_top: 30 passed; not applicable: lock, frozen, rebuilt, record

Setup +0.0169 ns at ss (the worst path ``u_sched.load_gen[9]`` to
``u_sched.load_phase[105]``), hold +0.046 ns at ff, clock-pin slew 139 ps
at tt, port-register skew 0.431 ns at ss, cell area 633,274 um2, wire
4.86 m. The layout is in ``runs/t18e_top_routed.png``; it differs from
T18c's by the cells of two rounds.

8. The project's own checks
===========================

``make -k checks check-faults`` ran on T18c's sign-off output, with the
partition's C9 output beside it:

.. code-block:: text

   PASS floorplan_rules: rae_corr, rae_top
   PASS scan_shift: 25 chains of rae_top shift intact, longest 1098 flops
   PASS control_x: rae_top outputs reg_ack, res_valid, seed_ready known in all 3012 cycles after reset
   FAIL flat_timing: setup slack -0.216 ns (TNS -0.367 ns) in func at ss_100C_1v60
   PASS flat_timing: rae_top in func at tt_025C_1v80, ff_n40C_1v95; in shift at ss, tt, ff
   FAIL idle_power: idle power is 21.98% of full load, above 15%
   PASS clock_tree: rae_top at ss, tt and ff, every partition's port registers within 0.8 ns of the top registers facing them
   PASS ir_sum: worst VSS at 0.3092% of 1.80 V across rae_corr and rae_top, within 3.0%

and each planted fault was caught (the cut clock parasitics, the late
partition clock, the planted drop). Flat hold now passes at every corner
(T18b: -0.029 ns at tt and -0.035 ns at ff from the partition's dump
outputs), since the closure's hold view derates the partition's arcs
(commit 501111f). Flat setup misses on the core reset synchronizer's
path through the top's reset tree into ``u_corr1``'s lane 4 clock gate:

.. code-block:: text

   7.603 ^ u_core_reset.sync$_DFF_PN0_/CLK   (below clkskew_8 ... clkskew_63, the port-register step's chain)
   15.251 ^ wire2409/X                       (the top's reset tree)
   17.011 ^ u_corr1/place1461/X              (the partition's input tree, fanout 26)
   17.975 v u_corr1/g_lane[4].u_lane/u_lane_gate/u_icg/GATE
   -0.216   slack (VIOLATED)

The top's own run times the partition by its Liberty view and passes
this arc. Idle power is 9.789 mW against 44.539 mW.

The same checks on T18e's sign-off output had run the floorplan rules
(rae_corr passed; the top's failed first on a placement database missing
from T18e's build folder and passed when run again with it), scan shift,
the four-state run and flat timing when this record was written:

.. code-block:: text

   PASS scan_shift: 25 chains of rae_top shift intact, longest 1098 flops
   PASS control_x: rae_top outputs reg_ack, res_valid, seed_ready known in all 3012 cycles after reset
   FAIL flat_timing: setup slack -0.215 ns (TNS -0.330 ns) in func at ss_100C_1v60
   PASS flat_timing: rae_top in func at tt and ff; in shift at ss, tt and ff

with the same reset path into ``u_corr1`` (-0.215 ns) and ``u_corr3``
(-0.114 ns), and then:

.. code-block:: text

   FAIL idle_power: idle power is 21.99% of full load, above 15%
   PASS clock_tree: rae_top at ss, tt and ff, every partition's port registers within 0.8 ns of the top registers facing them
   PASS ir_sum: worst VSS at 0.3092% of 1.80 V across rae_corr and rae_top, within 3.0%

(idle 9.790 mW against 44.526 mW), and each planted fault was caught:
the cut clock parasitics (421 nets), the late partition clock (u_corr3,
11.3 ns at ss) and the planted drop (3.39% across both levels).

9. State and next steps
=======================

* The engineering change has not been applied to T18c or T18e. Its
  script now repairs slew and hold of the change on the routed and
  extracted parasitics (commit aab7f45), which is untried; the next run
  applies it to the final top, writes the frozen list again (``make
  eco-frozen-list``), and writes the pending rows from a sign-off run of
  the open groups before the whole ``--record`` run.
* Flat setup: the reset path from the core reset synchronizer
  (``u_core_reset.sync``) through the top's reset tree into a partition's
  lane clock gate reads -0.216 ns in flat timing on T18c, which the top's
  own run, timing the partition by its Liberty view, passes. The port-
  register step hung the synchronizer below skew buffers (7.60 ns at ss);
  its arc into the partition needs either its clock kept at the mean or a
  budget that the partition's view carries.
* ``make rae_top`` (run T19) must be run again with the closure of this
  commit; its first round at commit f4607a8 took setup from -1.108 to
  -1.674 ns and hold from -0.080 to -0.556 ns, which was not analysed.
  T18b to T18e are hand-made from T18's database and ``make`` does not
  rebuild them.
* A buffer that a setup repair puts on a net made in the same round is
  sized without the net's wire (T18d's ``split``); the next round's
  design repair sees it on extracted parasitics, so a closure that ends
  with a setup repair can leave one. The make's third round repairs setup
  when setup is negative.
* Idle power, the top's own cell count, the reload cycles and the top
  bench's run time stay open as before.
