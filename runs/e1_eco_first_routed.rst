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
(``build/work/lead/eco_t15a``, four threads), with ``eco/eco.tcl`` of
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
