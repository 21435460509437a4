.. ============================================================================
.. e1_eco_first_routed.rst -- run E1, the engineering change on a routed top
.. ============================================================================

=================================================
Run E1: the engineering change on a routed top
=================================================

Run E1 is the first ``make eco`` on a routed top, run T13's database
(commit e4cc67b, partition C6), made in a separate checkout of the same
commits so that the bench changes of F8 did not meet the change's own bench
patch. The patched RTL synthesized, its cones were found, and the script
made its edits:

.. code-block:: text

   [INFO FLW-0970] registers changed: 37, registers added: 10, clock gates changed: 1
   [INFO FLW-0970] cells added: 405 (cone cells defined: 400)
   [INFO FLW-0970] dead gates removed: 155
   [INFO FLW-0970] spare flip-flops used: 1
   [INFO FLW-0970] buffers added by design repair: 84
   [INFO FLW-0970] new cells: 488, 4503.1 um2
   [INFO FLW-0970] nets rerouted: 800

Five faults of ``eco/eco.tcl`` showed on the way, one per attempt, and four
were fixed:

============================================  ============================================================
Fault                                         Fix
============================================  ============================================================
Signal 11 in the legalizer                    the frozen cells are listed after the fillers are removed,
                                              since the list held handles of removed fillers
Signal 11 ending the incremental global       a whole global route after the edits; the detailed router
route, after 155 dead gates were removed      keeps the frozen nets' wires
GRT-0232 ending the incremental route of      no incremental route: the hold repair runs on placement
the hold buffers, congestion allowed          parasitics ahead of the one global route
RSZ-3006, a buffer ahead of a frozen pin,     frozen cells are no longer marked do-not-touch in the
stopped the whole design repair               repair; the legalizer keeps them in place
DRT-0222, ``hold5532/X`` visited by no guide  not fixed
============================================  ============================================================

The last fault stops the detailed route with the hold buffers added before
or after the global route, so no ECO database was written and the change's
sign-off configuration has not been run. Before the hold repair the change
missed setup by 5.79 ns and hold by 0.57 ns on placement parasitics; the
paths were not read.

Run E2: the reworked route on run T15a's database
=================================================

E2 ran ``make eco`` on a copy of run T15a's finished top
(a scratch build folder, four threads), with ``eco/eco.tcl`` of
commit 936c761: the incremental global route starts before the first edit
and ends over the changed nets, the removed gates' nets are destroyed only
after it ends, and the platform's don't-use cells are left out. The script
changed 37 registers and added 10, changed one clock gate, placed 405 cone
cells and removed 152 dead gates, used one spare flip-flop, moved 87 pins
to nearer branches, and added 80 buffers by design repair and 26 hold
buffers (484 new cells, 4,408 um2); 947 nets were routed again. Before the
hold repair it read setup -5.198 ns and hold -0.037 ns on placement
estimates; those paths were not read.

Neither DRT-0222 nor a crash came back: the incremental route ended, and
the detailed router completed its 64 iterations with 9 violations (T15a's
own routed database carries 14 router violations). The script's antenna
rounds then found 792 violating nets, most of them the frozen top's 706,
and the run was stopped in the first round's diode repair, since diodes
on the frozen top's nets are no part of the change and would move frozen
cells. No ECO database was written. The antenna rounds are to be held to
the change's own nets before the next run.

Run E3: the worst path read, and the antenna count held to the change
=====================================================================

E3 ran ``make eco`` again on a copy of T15a's finished top, with the
antenna rounds replaced by ``check_antennas`` over the level and a count
of the change's own rerouted nets, and with the setup report and database
of the placed change kept before the hold repair. The worst setup path on
placement estimates, -5.198 ns, was read: ``u_sprt2.inc_dwell[3]`` to
``u_sprt2.lane_live_acc[4]``, through a hold buffer of the frozen top
(``hold5589``, dlygate4sd3_1) that the new logic had been hung behind with
nine loads, 2.1 ns in that cell alone, and through weak cells that the
change placed (an a21oi_1 at 2.97 ns of slew and a chain of maj3_1). The
detailed route completed its 64 iterations and the hold repair reached
+0.050 ns on placement estimates. The script then stopped after the
route with a Tcl error (``invalid command name "tes"``) before it wrote its
database, and the machine was lost before the line was found in the log.

Two fixes follow (commit a16635b): a new load taps its net ahead of any
hold buffer of the frozen top, and the placed change has a setup repair of
its own (design repair and ``repair_timing -setup`` with 0.05 ns of
margin, every other net and every frozen cell marked do-not-touch) before
it is legalized again. The antenna report is now run so that a fault in it
stops the change only after the database is written. The line that failed
in E3 was not found in the current script by reading it; the next run will
show whether it is gone.

Run E4: the first engineering change database
=============================================

E4 applies the change (``make eco``, eco/eco.tcl as of commit a16635b, the
patched synthesis and cones made again) to a copy of run T17c's finished
top. The script ran to its end for the first time, wrote its database,
and the flow's final report and GDS steps finished it:

.. code-block:: text

   [INFO FLW-0970] registers changed: 37, registers added: 10, clock gates changed: 1
   [INFO FLW-0970] cells added: 405 (cone cells defined: 400)
   [INFO FLW-0970] dead gates removed: 152
   [INFO FLW-0970] placed change before its setup repair: setup WNS -5.636 ns
   [INFO FLW-0970] buffers added by the setup repair: 17
   [INFO FLW-0970] new cells: 502, 4575.6 um2
   [INFO FLW-0970] nets rerouted: 965
   [INFO FLW-0970] before repair, setup WNS -0.068 ns, hold WNS -0.026 ns (placement)
   [INFO FLW-0970] hold buffers added: 37
   [INFO ANT-0002] Found 750 net violations.
   [INFO FLW-0970] changed nets over the antenna ratio: 67
   [INFO FLW-0970] setup WNS (placement parasitics): -0.068 ns
   [INFO FLW-0970] hold WNS (placement parasitics): 0.050 ns

The change's own setup repair took the placed change from -5.636 ns to
-0.068 ns on placement parasitics, where E3 had read -5.198 ns, so the
fixes of commit a16635b held. The router ended its 64 iterations at 16
violations; which of them are the frozen top's own was not read. Of
the 750 nets over the antenna ratio, 67 are nets that the change routed;
the frozen top had 690.
The Tcl error of E3 did not recur. The change's sign-off run on this
database (``build/signoff_runs/e4``, not recorded) had read these items
when this record was last written, with routing, DRC, LVS and IR still
running:

.. code-block:: text

   FAIL  slack        37 of 45 items passed
           fail setup/func/ss_100C_1v60: -18.511 ns, u_regs.dwell_limit[0]$_DFFE_PN0P_/Q to u_sprt2.lane_live_acc[3]$_DFFE_PN0P_/D; 114 of 17921 endpoints miss
           fail hold/func/ss_100C_1v60: -0.77165 ns, u_sprt2.dump_slot[4]$_DFF_P_/Q to u_sprt2.mag_slot[4]$_DFF_P_/D; 32 of 17912 endpoints miss
   FAIL  electrical   7 of 19 items passed
           fail slew/func/ss_100C_1v60: 362 pins over; worst eco__54612_/A3 10.99 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 81 pins over; worst u_regs.dwell_limit[4]$_DFFE_PN0P_/Q 903.9 fF (at most 203.3)
   FAIL  frozen       4 of 6 items passed
           fail placement: 152 changes: _42752_ (removed), _54762_ (removed), ...
           fail listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/ss_100C_1v60/clk: 0.51649 ns (at most 0.5), u_regs.reg_rdata[2]$_DFFE_PN0P_/CLK
           fail slew/func/tt_025C_1v80: 938.45 ps (at most 150), u_sprt3.truncated$_DFF_PN0_/CLK; 64 of 8658 pins over
   FAIL  antenna      0 of 1 items passed (750 nets)

The placement-parasitic figures of the script (-0.068 ns setup) hid what
extraction shows: the change's new loads on the register file's
``dwell_limit`` outputs reach the four SPRT updaters over the spine, 904 fF
on one flip-flop output, and the new gates there see up to 11 ns of slew.
The change's design repair buffers only its own new nets, and these are
frozen nets with new loads. The frozen check counts the 152 dead gates
that the change removed, which its configuration does not list, and a
pattern for fillers that matches nothing. These misses are open and are
listed in ``signoff/pending``.

Run E5: the change repaired on its global routes
================================================

E5 runs ``make eco`` again on a copy of run T17c's finished top, with
``eco/eco.tcl``, ``flow/eco.mk`` and ``signoff/rae_top_eco.toml`` of the
commit of this change, at six threads. Each fix below was first tried on
a scratch copy of E4's start database, with the script stopped before
its detailed route. The cones and the start database of E5 are
identical to those of the trials and of E4.

The setup, slew and capacitance misses of E4 come from the estimate that
the change was repaired on. The script judged the placed change on
placement parasitics, which read 130 fF on the output of
``u_regs.dwell_limit[0]``. The router took that 740 um net 5.5 mm around
the congested spine, and E4's extraction reads 943 fF there. The
global-route estimate of E4's own routes agrees with its extraction on
the longest nets of the change (about 0.9 pF on ``dwell_limit[0]``,
``dwell_limit[4]`` and ``net5358``, 0.6 pF on ``eco__17586_``), so the
change is now repaired on it. The incremental global route is ended over
the placed change and started again before each of two repair rounds.
Every net driven by a new cell is open to the repair, and every other
frozen cell is do-not-touch. Loads that the change hangs on a frozen net
more than 50 um from its driver are moved behind a new buffer beside that
driver (58 nets), so that the frozen net gains one short stub and the
buffer's net can be repaired as the change's own.

The hold and clock misses come from the placement of the new registers.
Each new register was pulled towards the loads of its own output, so the
five ``dwell_limit`` registers, ``sticky[4]`` and the four ``truncated``
registers sat in the spine, and the branch step then hung them on
whichever clock net had the nearest driver. In E4's database the five
``dwell_limit`` registers hang on ``clkfar_net_526`` (10 pins, 363 fF
extracted) and ``sticky[4]`` on its status clock leaf, each about
1,170 um from the net's driver; ``u_sprt3.truncated`` hangs 700 um from
``clkbuf_leaf_77_u_sprt3.gclk``, and ``u_sprt2.truncated`` on
``clknet_3_5__leaf_u_sprt2.gclk``, a level-3 net of u_sprt2's tree. That
net was routed again with the new pin, and E4's hold path at ss shows
what followed:

.. code-block:: text

     7  822.5563    0.4744    0.5821    7.4336 ^ clkbuf_3_5__f_u_sprt2.gclk/X (sky130_fd_sc_hd__clkbuf_16)
     3   20.5489    0.1613    3.3805   10.8141 ^ clkbuf_leaf_42_u_sprt2.gclk/X (sky130_fd_sc_hd__clkbuf_16)
                    0.1613    0.0005   10.8146 ^ u_sprt2.mag_slot[4]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)
                                       -0.7716   slack (VIOLATED)

The leaf behind that net came 3.4 ns late, so ``mag_slot[4]`` missed
hold. The port registers on ``clkfar_net_526`` came late in the same way
(``reg_rdata[2]``, 0.516 ns of port skew). Placement now leaves out clock
and reset pins and every net that carries a new register's value, so
each register sits with the logic of its D input. Its clock pin then goes
to the leaf of its own tree with the nearest register clock pin (a leaf
drives register clock pins and is a clock buffer of drive 4 or more), and
the register is moved beside that pin when it lies more than 20 um away.
The spare flip-flops are sought within 100 um in place of 400 um, and
none is used.

The frozen table now lists the 152 removed dead gates by name, which are
the same in the trials as in E4, and the patterns ``spare_*`` and
``FILLER_*`` are gone, since neither matches a change. The dead gates are
removed rather than kept, so that no gate without a load stays on the
frozen nets.

After the detailed route, each pin over the antenna ratio on a net that
the change routed gets a diode (``sky130_fd_sc_hd__diode_2``) beside it,
with every other cell LOCKED, and those nets are routed again in a
detailed route of ten iterations. The frozen top's own nets keep their
state. On E4's routed database the step found 17 of the new nets over
the ratio (those named ``eco_*``), placed 17 diodes within 2.7 um of
their pins and ended the incremental global route. The second detailed
route was not tried.

The trials gave the figures below, against E4. The trial figures are
estimates from the global routes at ss, with the frozen start database
estimated in the same way where it is shown, and are no sign-off result.

==========================================  ======================  =========================
Figure                                      E4                      E5 trial
==========================================  ======================  =========================
New registers' distance to the driver of    77 to 1,181 um          beside a register of the
their clock net                                                     leaf (34 to 218 um before)
Frozen nets buffered for their new loads    0                       58
New cells before the hold repair            502 (4,576 um2)         562 (5,119 um2)
Hold buffers                                37                      37
Nets routed again                           965                     1,099
Script's setup WNS before the hold repair   -0.068 ns (placement)   +1.237 ns (global routes)
Setup at the change's endpoints             -18.511 ns (sign-off)   +1.340 ns
Hold at the change's endpoints              -0.772 ns (sign-off)    +0.073 ns (start: +0.062)
``dwell_limit`` outputs                     35 to 943 fF            19 to 142 fF
Slew and capacitance violators              362 and 81 (sign-off)   42 and 6, the start's own
Clock arrival of ``reg_rdata``              0.516 ns port skew      7.071 to 7.453 ns
                                            (sign-off)              (start: 7.057 to 7.453)
Frozen exceptions that match no change      1 (``FILLER_*``)        0
==========================================  ======================  =========================

E5's first ``make eco`` reached its detailed route with the trials'
figures and was stopped in its pin access, with the session that had
started it. It was started again with the router capped at 24 iterations
(E4 ran 64), as in the top's closure stage (commit 278d398), and ran to its
end in 1 h 30 min at six threads:

.. code-block:: text

   [INFO FLW-0970] registers changed: 37, registers added: 10, clock gates changed: 1
   [INFO FLW-0970] pins moved to a nearer branch: 83, registers moved to their clock leaf: 10
   [INFO FLW-0970] frozen nets buffered for their new loads: 58
   [INFO FLW-0970] round 1, repaired change: setup WNS 1.237 ns
   [INFO FLW-0970] new cells: 562, 5118.7 um2
   [INFO FLW-0970] hold buffers added: 37
   [INFO FLW-0970] nets rerouted: 1099
   violations by iteration: 7755 2913 2339 517 249 169 121 60 37 30 ... 29 (24th)
   [INFO FLW-0970] round 2: changed nets over the antenna ratio: 2
   [INFO FLW-0970] antenna diodes added: 38

Its sign-off run (``build/signoff_runs/e5``, not recorded) no longer
shows the change's own misses. What fails is the frozen top's own, at
T17c's figures or within a few hundredths of a nanosecond of them:

.. code-block:: text

   PASS  frozen       6 of 6 items passed (frozen.except allows 152 changes)
   FAIL  slack        setup/func/ss -1.0207 ns, u_sched.part_gen[3] to u_sched.sel_own[4], 58 endpoints
                      hold/func/tt -0.011683 ns, u_sprt3.mag_tap[2] to u_bank3.u_macro/addr1[2], 1 endpoint
   FAIL  electrical   slew 53 pins at ss (worst _58040_/A1 4.272 ns), capacitance 6 pins
   FAIL  clocks       14 of 16 items passed: clock-pin slew at tt 256.0 ps on 42 pins; port skew passes
   FAIL  antenna      680 nets (worst _00168_, ratio 483.17)
   FAIL  routing      13 shorts (T17c's nets, and VSS with net5420)
   FAIL  lvs          2 shorts through the router shorts
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 4 items passed: via4.2 at (438.36, 1141.15)
   SIGNOFF FAIL rae_top_eco (not signed off)

The table compares E4 and E5 on their sign-off runs, with T17c's
recorded run for the frozen top.

==========================================  ===================  ===================  ===================
Item                                        T17c (frozen top)    E4                   E5
==========================================  ===================  ===================  ===================
Setup in func at ss                         -0.961 ns, 53 ends   -18.511 ns, 114      -1.021 ns, 58
Hold, worst corner                          -0.0047 ns (tt)      -0.772 ns (ss)       -0.0117 ns (tt)
Slew and capacitance pins at ss             53 and 6             362 and 81           53 and 6
Port-register skew                          met                  0.516 ns at ss       met
Clock-pin slew at tt                        259.5 ps, 42 pins    938.5 ps, 64 pins    256.0 ps, 42 pins
Antenna nets                                690                  750                  680
Frozen check                                n/a                  fail                 pass
Router shorts                               14                   13                   13
==========================================  ===================  ===================  ===================

Setup at ss lost 0.06 ns on the frozen top's own path, and five more
endpoints miss; which of the change's new loads or reroutes caused it has
not been read. The VSS short with net5420 is new against T17c and its
cause has not been read. DRC fails on one via4 spacing error (via4.2) at
438.36, 1141.15 um, the via of ``_04051_`` beside u_corr2's VDD strap: the
change rerouted that net, which ran on met4 along u_corr2's VSS strap in
T17c and now runs along its VDD strap, where the router's own short and
cut-spacing markers of the net lie too. The run ended SIGNOFF FAIL, since
the pending list it read still had the wildcard row and no run of the
change is recorded; each open item now stands in ``signoff/pending`` as a
row of its own.

The change was applied again, as run E6, to run T18b's finished top; its
record is in ``runs/t18b_top_buffers_guides.rst``, section 7.
