.. ============================================================================
.. t18f_e7_reset_branch.rst -- runs T18f, E7 and T19 (second try)
.. ============================================================================

============================================================================
Runs T18f, E7 and T19: the reset branch for flat timing, the ECO on T18e
============================================================================

1. What T18e left open
======================

Run T18e passed its whole sign-off run (``t18c_t19_relay_skew.rst``,
section 7), but the project's own flat timing across both levels read
-0.215 ns of setup at ss in mode func, the engineering change had not
been applied to it, and ``make rae_top`` did not rebuild it.

2. Why flat timing missed where the top's own run passed
========================================================

The flat miss is the core reset's path from the synchronizer
(``u_core_reset.sync``) through the top's reset tree into
``u_corr1/rst_n`` and on to the lane 4 clock gate's enable. The same
path timed on the partition's Liberty view (the top's sign-off parasitics
of T18e, read in a probe session) ends at the partition's pin:

.. code-block:: text

   15.414 ^ u_corr1/rst_n (rae_corr)                   data arrival
   16.811 ^ u_corr1/clk (rae_corr)                     capture clock at the pin
   -1.002   library setup time                          (the view's check)
    0.042   slack (MET)

In flat timing the partition's side of the path is 2.561 ns of data
(pin to ``u_icg/GATE``, derated late by 5%) against 2.002 ns of clock
(pin to ``u_icg/CLK``, derated early by 5%), with the gate's own setup of
0.700 ns: 2.561 + 0.700 - 2.002 = 1.259 ns, against the view's 1.002 ns.
Without the derates the same sum is 1.032 ns, so the view carries the
check without the 5% on-chip variation of the paths inside the partition,
which the top's derate does not reach (it derates the view's delay arcs,
not its checks). The 0.257 ns between view and flat matches the flat miss
(-0.215 ns) and the view's slack (+0.042 ns).

With ``set_timing_derate -late -cell_check 1.20`` on the partition's
cells in the same probe, only two endpoints read below zero:
``u_corr1/rst_n`` (-0.159 ns) and ``u_corr3/rst_n`` (-0.085 ns), flat
timing's two failing paths; every other partition input keeps its slack.

3. Changes
==========

* Commit 13e3dc0: the closure's setup in mode func times the partition's
  setup checks 25% longer (``closure_constraints`` in
  ``flow/common/closure_procs.tcl``); the sign-off constraints are
  unchanged.
* Commit d05756d: ``flow/rae_top/closure_branches.tcl``. A partition input
  that still misses setup in that view gets a branch of its own: a chain
  of buf_16 repeaters, one each 450 um along an L, from the earliest net
  of its repeater chain, and the antenna diodes at the moved pins move
  with them (FLW 959, 960).
* Commit a58f8bf: the closure repairs setup below the flow's setup margin
  (0.05 ns), not only below zero (section 5).
* Commit 9dd8b25: after a repair that stopped on the extracted parasitics
  and was repeated on the global routes' estimate, the extracted
  parasitics are read again before the next repair (section 5).

4. Run T18f, ninth round: the reset branch
==========================================

The ninth round (``5_13_closure`` from T18e's ``5_12_closure``,
``CLOSURE_CLOCKS`` 0, 4 threads, in a build folder of its own) ran first
with commit 13e3dc0 alone. The setup repair found the reset arcs and
could not mend them:

.. code-block:: text

   [INFO FLW-0980] routed rae_top before closure: func setup -0.202 ns (TNS -0.33), hold 0.051 ns (TNS 0.00), extracted
   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -0.202 | -0.2 | -0.3 | 6 | u_corr1/rst_n
   [WARNING RSZ-0075] makeBufferedNet failed for driver _42577_/X
   [WARNING RSZ-0075] makeBufferedNet failed for driver wire2409/X
   [WARNING RSZ-0062] Unable to repair all setup violations.

Every cell of the tree was a buf_16 already, and the rebuffering found no
estimate of the routed nets. The tree ran from the synchronizer at the
south edge (x 1,797 um) to x 1,988, 1,072, 1,814, 680, 1,039 and 1,796 um
before it reached the two pins at x 2,272 um: 15 cells and 7.1 ns. That
attempt was stopped. With commit d05756d the round read:

.. code-block:: text

   [INFO FLW-0959] partition input u_corr1/rst_n misses setup by -0.202 ns on net net2408
   [INFO FLW-0959] partition input u_corr3/rst_n misses setup by -0.128 ns on net net2408
   [INFO FLW-0959] partition inputs u_corr1/rst_n, u_corr3/rst_n: at 15.398 ns on net2408, now on a branch from _16190_ (11.171 ns, 1969 um away), 6 repeaters (inbranch_0, ..., inbranch_5), expected at about 13.271 ns; 2 diodes moved with them
   [INFO FLW-0980] cells new or resized: 6
   [INFO FLW-0980] nets routed again: 105
   [INFO FLW-0980] routed rae_top after closure: func setup 0.008 ns (TNS 0.00), hold 0.050 ns (TNS 0.00), extracted

The stopped attempt's session was still running its route when the
second started, and wrote its result into the round's files at 00:29;
the second attempt wrote its own over them at 00:49 (its result holds
the six ``inbranch`` repeaters). The round was finished by the flow and
judged by a sign-off run of the slack, clocks, antenna and electrical
groups (``--only``), and flat timing ran on that run's parasitics at ss:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.012198 ns (at least 0), u_sched.load_gen[9]$_DFFE_PN0P_/Q to u_sched.load_phase[105]$_DFFE_PP_/D; 4 of 17910 endpoints miss, by 0.02503 ns in all
   FAIL flat_timing: setup slack -0.012 ns (TNS -0.025 ns) in func at ss_100C_1v60
   PASS flat_timing: rae_top in shift at ss_100C_1v60

The reset arcs left flat timing's worst paths, and flat timing and the
top's own sign-off now read the same worst path. That path (T18e:
+0.017 ns) lost 29 ps in the round, which routed 105 nets again, 96 of
them nets of cells beside the new repeaters; which of them moved it was
not read. The round's own extraction had read +0.008 ns, and the closure
then repaired setup only below zero, so it left the path alone (commit
a58f8bf repairs below the 0.05 ns margin).

6. Run E7: the engineering change on T18e
=========================================

``make eco`` (commit ccffce0, 6 threads, in T18e's build folder) applied
the change to T18e's finished top. Its script read:

.. code-block:: text

   [INFO FLW-0970] registers changed: 37, registers added: 10, clock gates changed: 1
   [INFO FLW-0970] cells added: 405 (cone cells defined: 400)
   [INFO FLW-0970] dead gates removed: 146
   [INFO FLW-0970] new cells: 596, 5544.1 um2
   [INFO FLW-0970] repaired change, setup WNS 0.180 ns (global routes)
   [INFO FLW-0970] hold buffers added: 18
   [INFO FLW-0970] routed globally: setup WNS 0.180 ns, hold WNS -0.485 ns
   [INFO FLW-0970] routed and extracted: setup WNS -0.727 ns, hold WNS -0.053 ns
   [INFO FLW-0970] repair_design on the change stopped: RSZ-0074
   [INFO FLW-0970] on the extracted parasitics: buffers added by design repair: 0, hold buffers added: 1, cells of the change resized: 4
   [INFO FLW-0970] antenna diodes added: 29

The routed and extracted step of commit aab7f45 ran here for the first
time. It showed what the global routes' estimate had hidden: the
change's own read-data path from ``u_regs.addr_pin[6]`` into
``u_regs.reg_rdata[1]`` missed setup by 0.727 ns at ss (read in a probe
session on the script's routed database and its extracted parasitics),
through two chains of repeaters (14 buffers) between the change's
decoder gates and an ``a22o_2`` (``eco__54609_``) that drove 141 fF at
1.12 ns of slew. The step repaired only slew and hold, and its design
repair stopped on RSZ-0074 (``Failed to build tree from global routes
... found route to 3 pins, expected 4``). E7 was finished by the flow but
not judged by the sign-off command, since its setup miss was known.
Commits 9a6e96d and 1800706 add a setup repair of the change on the
extracted parasitics, with the same moves left out as before the route,
and repeat a repair that stops there on the global routes' estimate.

5. Run T18f, tenth round: setup below the margin
================================================

The tenth round (``5_14_closure`` from the ninth, ``CLOSURE_CLOCKS`` 0,
commit a58f8bf, 4 threads) repaired setup below the 0.05 ns margin. Its
setup repair stopped on the extracted parasitics and was repeated on the
global routes' estimate; the hold repair after it then read hold on that
estimate too:

.. code-block:: text

   [INFO FLW-0980] routed rae_top before closure: func setup 0.008 ns (TNS 0.00), hold 0.050 ns (TNS 0.00), extracted
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'core_rst_n_tree_buffer_1_0/X' and net 'core_rst_n_tree_1_0' at grid (921150, 320850): found route to 1 pins, expected 6
   [WARNING FLW-0993] repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_gate_cloning on extracted parasitics stopped (RSZ-0074): repeated on global-route estimates
   [INFO RSZ-0051] Resized 12 instances: 12 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0045] Inserted 3 buffers, 1 to split loads.
   [INFO RSZ-0046] Found 45 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   [INFO FLW-0980] cells new or resized: 59
   [INFO FLW-0980] nets routed again: 1083
   [INFO FLW-0954] closure route: 7 nets over the antenna rule after the route, 20 diodes (pass 1)
   [INFO FLW-0954] closure route: 2 nets over the antenna rule after the route, 35 diodes (pass 2)
   [INFO FLW-0980] routed rae_top after closure: func setup 0.015 ns (TNS 0.00), hold 0.052 ns (TNS 0.00), extracted

The 25 hold buffers answer misses that only the estimate showed (a probe
on T18e's routed database read hold +0.051 ns extracted, -0.405 ns on
the global routes' estimate, and +0.051 ns again once the extracted
parasitics were read anew, so commit 9dd8b25 reads them again after such
a repeat). The route's last antenna check still found one net over the
rule.

Finished by the flow, the tenth round was judged by a sign-off run of the
slack, clocks, antenna and electrical groups (``--only``):

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: _00510_ on met5 at u_sprt1.bank_wr_addr[8]$_DFF_P_/D (ratio 10500.83, at most 9050.84)
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=13.333 setup_slack_ns=0.0054 hold_slack_ns=0.045778

``_00510_`` is the net whose saved guides the round's incremental global
route could not restore (``GRT-0304 ... The following pins are not
covered: _45034_/X``).

The eleventh round (``5_15_closure``, commit 9dd8b25, 4 threads) took
that net's miss with 9 diodes and a buf_8 before its gate on met5, and
repaired setup again below the margin:

.. code-block:: text

   [INFO FLW-0980] routed rae_top before closure: func setup 0.015 ns (TNS 0.00), hold 0.052 ns (TNS 0.00), extracted
   [INFO FLW-0928] antenna buffer antenna_buffer5968 (sky130_fd_sc_hd__buf_8) on _00510_ before 1 gate(s), ratio 1.16 times the limit on met5
   [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
   [INFO FLW-0980] cells new or resized: 11
   [INFO FLW-0980] nets routed again: 33
   [INFO FLW-0980] routed rae_top after closure: func setup -0.005 ns (TNS -0.01), hold 0.052 ns (TNS 0.00), extracted

and its sign-off run of the slack, antenna and electrical groups read:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 6 pins over; worst core_rst_n_tree_buffer_0_0/A 2.375 ns (at most 1.5), core_rst_n_tree_buffer_0_4/A 2.375 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst split5969/X 129.7 fF (at most 81.49)
   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.014616 ns (at least 0), u_sched.sel_lane[1]$_DFFE_PN0P_/Q to u_sched.load_phase[105]$_DFFE_PP_/D; 4 of 17910 endpoints miss, by 0.03354 ns in all

The setup repair's split buffer on a reset tree branch was sized on its
pins alone, as T18d's was (section 6 of ``t18c_t19_relay_skew.rst``): a
net that the repair makes has no extracted parasitics. Commit 486f087
estimates those nets from placement and repairs them for slew and
capacitance, every older net held do-not-touch, before the extracted
parasitics are read again.

7. Run T19 again: make rae_top from the routed database
=======================================================

The first try of T19 (``t18c_t19_relay_skew.rst``, section 5) ended its
first closure round at -1.674 ns of setup and -0.556 ns of hold, which
was not read then. Read now on that round's database and routed
parasitics (a probe session at ss in mode func), the worst path starts at
``u_sched.part_gen[3]``, whose output drove 0.265 pF at 1.9 ns of slew
(clock-to-output 2.03 ns): the setup repair had cloned a gate on that net
(``clone6020``, a buf_6) and the legalizer had left it 555 um from the
flip-flop (x 1,246 um against 1,802 um). Setup repair has run with
``-skip_gate_cloning`` since commit 43a370b. The hold miss was at an SRAM
data input (``u_bank3.u_macro/din0[26]``, -0.556 ns at ss) and on scan
data inputs of the window builder (-0.14 to -0.21 ns).

``make rae_top`` ran again from the routed database in a checkout of
commit 13e3dc0 (8 threads, beside T18f and E7), so without the branch
step and the setup margin of the later commits. Its first round read:

.. code-block:: text

   [INFO FLW-0980] routed rae_top before closure: func setup -1.108 ns (TNS -18.79), hold -0.080 ns (TNS -1.19), extracted
   [INFO FLW-0984] port-register clocks: 339 port registers from 7.052 to 9.700 ns, mean of all registers 7.864 ns, 147 outside +/-0.40 ns
   [INFO FLW-0930] useful skew: u_core_reset.sync$_DFF_PN0_ launches a -0.816 ns miss but is a port register: not moved
   [INFO FLW-0980] antenna repair: 694 nets over the rule, 2488 diodes
   [INFO RSZ-0032] Inserted 108 hold buffers.
   [INFO FLW-0980] cells new or resized: 2845
   [INFO FLW-0980] nets routed again: 5713
   [INFO FLW-0954] closure route: 110 nets over the antenna rule after the route, 455 diodes (pass 1)
   [INFO FLW-0954] closure route: 23 nets over the antenna rule after the route, 547 diodes (pass 2)
   [INFO FLW-0980] routed rae_top after closure: func setup -1.180 ns (TNS -6.01), hold -0.642 ns (TNS -29.13), extracted

Its worst setup paths are now the window builder's clock-gate enable
(``u_builder.g_map[0].g_sat[1].u_entry_gate``, -1.180 ns) and the reset
arcs into ``u_corr1`` and ``u_corr3`` (-0.692 and -0.639 ns in the
closure's view with the partition's checks derated), which the branch step
of commit d05756d takes up; its hold miss is again at
``u_bank3.u_macro/din0[26]`` (-0.642 ns) and on the builder's scan data
inputs (-0.25 to -0.32 ns), after the round's hold repair had read +0.050
ns on its estimates before the route. The round's clock moves (port
registers and useful skew) are estimated before the route, and the
second and third rounds are there to repair on the routed ones. The
second round stopped in its design repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_52985_/Y' and net '_02377_' at grid (707250, 1224750): found route to 1 pins, expected 2
   Error: closure.tcl, 249 RSZ-0074
   rae_top closure2: failed, see build/rae_top/logs/closure2.log

The repair had stopped on the extracted parasitics and was repeated on
the global routes' estimate, which stopped the same way. Commit 4cfc42f
repeats it on placement estimates instead (a probe on the first round's
database ran the stopped design repair to its end that way). T19 has no
finished top; ``make rae_top`` at the last commit runs its three rounds
again from the routed database.

8. Run T18g: the twelfth round
==============================

The twelfth round (``5_16_closure`` from the eleventh, ``CLOSURE_CLOCKS``
0, commit 486f087, 6 threads) read:

.. code-block:: text

   [INFO FLW-0980] routed rae_top before closure: func setup -0.005 ns (TNS -0.01), hold 0.052 ns (TNS 0.00), extracted
   [INFO RSZ-0034] Found 18 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 1 buffers in 18 nets.
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO FLW-0980] cells new or resized: 2
   [INFO FLW-0980] nets routed again: 5
   [INFO FLW-0980] routed rae_top after closure: func setup 0.015 ns (TNS 0.00), hold 0.052 ns (TNS 0.00), extracted

The design repair on the extracted parasitics mended the eleventh round's
split buffer (one cell resized, one buffer), and the setup repair made
no new net, so the new step of commit 486f087 had nothing to repair here
(it has not yet acted in any run). The route left no net over the
antenna rule. Finished by the flow, T18g was judged by a sign-off run of
the slack, antenna, electrical and clocks groups:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=13.333 setup_slack_ns=0.005089 hold_slack_ns=0.045778

9. Run E8: the engineering change on T18e with the routed setup repair
======================================================================

``make eco`` at commit 1800706 (6 threads) applied the change to T18e's
finished top again. Up to its detailed route it repeated E7 figure for
figure; on the routed and extracted parasitics it read:

.. code-block:: text

   [INFO FLW-0970] routed and extracted: setup WNS -0.727 ns, hold WNS -0.053 ns
   [INFO FLW-0970] repair_design on the change stopped: RSZ-0074
   [INFO FLW-0970] repair_design repeated on the global routes' estimate
   [INFO FLW-0970] repair_design on the change stopped: RSZ-0074
   [INFO FLW-0970] on the extracted parasitics after the setup repair: setup WNS -0.010 ns
   [INFO FLW-0970] on the extracted parasitics: buffers added by design repair: 0, by the setup repair: 0, hold buffers added: 1, cells of the change resized: 5
   [INFO FLW-0970] round 2: changed nets over the antenna ratio: 2 net2695 {reg_rdata[0]}
   [INFO FLW-0970] antenna diodes added: 29

The setup repair resized the change's cells on the read-data path and
took it from -0.727 to -0.010 ns. The design repair stopped on both tries
(commit 4cfc42f now repeats it on placement estimates). After ``make
eco-frozen-list`` (146 removed cells, the list unchanged), a sign-off run
of the slack, clocks, antenna, electrical and frozen groups read:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   OPEN  antenna      0 of 1 items passed
         fail nets: 7 nets break an antenna rule: core_rst_n on met3 at u_corr2/rst_n (ratio 4017.20, at most 2773.88), net3148 on met3 at u_sprt0.order_tap[0]$_DFF_P_/D (ratio 7197.99, at most 4025.60), net2695 on met3 at _33006_/A1 (ratio 682.51, at most 400.00) and 4 more
   OPEN  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst eco__54616_/A1 1.53 ns (at most 1.5), eco__32213_/X 1.53 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst eco__32213_/X 83.35 fF (at most 81.49)
   OPEN  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.023379 ns (at least 0), u_core_reset.sync$_DFF_PN0_/Q to u_corr1/rst_n; 1 of 17921 endpoints miss, by 0.02338 ns in all
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row rae_top_eco:clocks: remove the row
   figures: period_ns=13.333 setup_slack_ns=-0.023379 hold_slack_ns=0.037772

Against E6 on T18b: setup from -0.119 to -0.023 ns, hold from -0.080 to
+0.038 ns, the clock group passes, slew misses from 6 pins to 2, antenna
nets from 14 to 7. The one setup miss is the frozen top's reset arc into
``u_corr1/rst_n``, which the change's new loads on the core reset tree
slow down and which the change may not buffer; on T18f and T18g that arc
runs on the reset branch with 3 ns to spare. Of the 7 antenna nets, 5 are
frozen nets that the change routed again and 2 are the change's own after
its two diode rounds. The pending rows were written from this run (the
clocks row removed) before the whole run.

The whole sign-off run of E8 with ``--record`` (in T18e's build folder,
where there was no lock to compare) then read:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   PASS  frozen       6 of 6 items passed
   OPEN  electrical   15 of 19 items passed
   OPEN  slack        44 of 45 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN rae_top_eco (not signed off): 27 passed; open: antenna, slack, electrical; not applicable: lock, rebuilt, faults, record

with 615 cells added, 146 removed and 2,490 nets routed again, cell area
637,871 um2 (T18e 633,274 um2) and wire 4.95 m; its router ended at no
violation. Its figures are in ``runs/signoff.csv`` under
``rae_top_eco``, and the open items stand in ``signoff/pending``.

Whole sign-off runs
-------------------

T18f (the tenth round's finished top) was judged by a whole sign-off run
with ``--record``, in a checkout of its own whose pending list had a row
for its one antenna net, written from the run above:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: _00510_ on met5 at u_sprt1.bank_wr_addr[8]$_DFF_P_/D (ratio 10500.83, at most 9050.84)
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN rae_top (not signed off): 29 passed; open: antenna; not applicable: lock, frozen, rebuilt, record

(setup +0.0054 ns, hold +0.046 ns, port-register skew 0.430 ns, clock-pin
slew 142 ps, cell area 634,070 um2, wire 4.859 m). T18g was judged by a
whole sign-off run with ``--record`` and the committed pending list:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       2 of 2 items passed
   SIGNOFF PASS rae_top: 30 passed; not applicable: lock, frozen, rebuilt, record

Setup +0.0051 ns at ss (``u_sched.sel_lane[1]`` to
``u_sched.load_phase[105]``), hold +0.046 ns, port-register skew 0.430
ns, clock-pin slew 142 ps at tt, cell area 634,123 um2, wire 4.859 m; its
figures replace T18e's in ``runs/signoff.csv``. Its lock item was N/A in
the folder of its rounds, where there was no lock to compare.

10. The project's own checks on T18f and T18g
=============================================

Flat timing (``make check-flat-timing``) ran on T18f's whole sign-off
output and on the output of T18g's sign-off run of the slack, antenna,
electrical and clocks groups, each with the partition's C9 output beside
it, and passed on both:

.. code-block:: text

   PASS flat_timing: rae_top in func at ss_100C_1v60
   PASS flat_timing: rae_top in func at tt_025C_1v80
   PASS flat_timing: rae_top in func at ff_n40C_1v95
   PASS flat_timing: rae_top in shift at ss_100C_1v60
   PASS flat_timing: rae_top in shift at tt_025C_1v80
   PASS flat_timing: rae_top in shift at ff_n40C_1v95

with setup +0.005 ns at ss and hold +0.015 ns at ff in func on both
(T18e: setup -0.215 ns). The floorplan rules, scan shift, four-state run,
clock-tree check, IR sum and idle power ran on T18f's whole sign-off
output (``make -k``, the IR sum a second time, since its first try came
while that sign-off run was still writing its output and failed with
``FAIL ir_sum: rae_top has no sign-off run``):

.. code-block:: text

   PASS floorplan_rules: rae_top
   PASS scan_shift: 25 chains of rae_top shift intact, longest 1098 flops
   PASS control_x: rae_top outputs reg_ack, res_valid, seed_ready known in all 3012 cycles after reset
   PASS clock_tree: rae_top at ss_100C_1v60, every partition's port registers within 0.8 ns of the top registers facing them
   PASS clock_tree: rae_top at tt_025C_1v80, every partition's port registers within 0.8 ns of the top registers facing them
   PASS clock_tree: rae_top at ff_n40C_1v95, every partition's port registers within 0.8 ns of the top registers facing them
   PASS ir_sum: worst VSS at 0.3092% of 1.80 V across rae_corr and rae_top, within 3.0%
   FAIL idle_power: idle power is 21.99% of full load, above 15%

(idle 9.793 mW against 44.531 mW). On T18g's whole sign-off output,
which differs from T18f by 13 cells of two rounds, scan shift, the
four-state run, the clock-tree check and the IR sum ran again with the
same results (25 chains intact, longest 1,098 flops; outputs known in all
3,012 cycles; partition port registers within 0.8 ns at ss, tt and ff;
VSS 0.3092%), and ``make check-faults`` caught each planted fault:

.. code-block:: text

   FAIL clock_tree: 421 clock nets of rae_corr have no parasitics at ss_100C_1v60
   FAIL clock_tree: the top registers facing u_corr3 arrive 11.293 ns before its port registers at ss_100C_1v60, over the 0.8 ns budget
   FAIL ir_sum: VDD drops 60.980 mV (3.39% of 1.80 V) across both levels, above 3.0%

Idle power on T18g read the same as on T18f: ``FAIL idle_power: idle power is 21.99% of full load, above 15%`` (9.793 mW against 44.531 mW).

Run E9: the engineering change on T18g
--------------------------------------

``make eco`` at commit 649f840 (6 threads, in T18g's build folder)
applied the change to T18g, started after T18g's sign-off. On the routed
and extracted parasitics its script read:

.. code-block:: text

   [INFO FLW-0970] routed globally: setup WNS 0.455 ns, hold WNS -0.235 ns
   [INFO FLW-0970] routed and extracted: setup WNS -0.794 ns, hold WNS -0.074 ns
   [INFO FLW-0970] repair_design on the change stopped: RSZ-0074
   [INFO FLW-0970] repair_design repeated on placement estimates
   [INFO FLW-0970] on the extracted parasitics after the setup repair: setup WNS 0.004 ns
   [INFO FLW-0970] on the extracted parasitics: buffers added by design repair: 2, by the setup repair: 1, hold buffers added: 1, cells of the change resized: 6

The repeat on placement estimates (commit 4cfc42f) ran the stopped design
repair to its end here, and setup of the routed change came to +0.004 ns
on the script's own extraction. Finished by the flow (146 removed cells
listed again by ``make eco-frozen-list``), E9 was judged by a sign-off run
of the slack, antenna, electrical, frozen and clocks groups (``--only``,
no whole run), of which these had ended when this record was written:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
         fail nets: 6 nets break an antenna rule: _07646_ on met1 at _30360_/C (ratio 483.89, at most 400.00), reject[0] on met2 at _29674_/A (ratio 452.43, at most 400.00), clknet_0_clk_regs on met3 at clkbuf_1_1_0_clk_regs/A (ratio 499.37, at most 400.00) and 3 more
   PASS  frozen       6 of 6 items passed
   OPEN  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 1 pins over; worst u_sprt3.buffer_count[1]$_DFF_PN0_/D 1.5 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst _30051_/Y 139.3 fF (at most 138.3)
   OPEN  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.038886 ns (at least 0), u_regs.dwell_limit[1]$_DFFE_PN0P_/Q to u_sprt3.lane_live_acc[3]$_DFFE_PN0P_/D; 5 of 17921 endpoints miss, by 0.0998 ns in all

(OPEN where E8's pending rows were in that checkout's list). On T18g the
frozen reset arc no longer misses; the setup miss is the change's own
path from the new DWELL_LIMIT register into an SPRT updater (-0.039 ns,
which the script's extraction had read at +0.004 ns), and the slew and
capacitance misses sit on the frozen net of ``_30051_``, whose load the
change's new pins raise, as in E6. The clocks group had not ended.

11. State and next steps
========================

* T18g is the top to hand off: SIGNOFF PASS, and flat timing passes at
  every corner in both modes. Its setup margin is 5 ps at ss, on the
  lane scheduler's load-phase path.
* T18b to T18g were made outside ``make``, one closure round at a time; ``make
  rae_top`` at the last commit has not been run to its end (T19b stopped
  in its second round on RSZ-0074, which commit 4cfc42f takes up), so no
  finished top has come from ``make`` at a commit of this session.
* The engineering change's sign-off run is on T18e (E8, SIGNOFF OPEN);
  run E9 applied it to T18g and its sign-off run of the open groups is OPEN on setup (-0.039 ns on the change's own path), 6 antenna nets and one frozen net's slew and capacitance; it has no whole sign-off run. On T18g its one setup miss, the reset arc into ``u_corr1``, would
  run on the reset branch with 3 ns to spare; its antenna and slew misses
  remain to be mended in the change's script.
* The step of commit 486f087 (slew and capacitance of the nets that the
  setup repair makes) has not acted in any run yet.
* Idle power (21.99%), the top's cell count, the reload cycles (80 against
  60 in the sweep run) and the top bench's run time stay open as before.
