.. ============================================================================
.. runs.rst -- table of flow and sign-off runs
.. ============================================================================

==================
Balmhorn-RAE runs
==================

Every run that decided something is listed below, failed ones too, with the
commit of the inputs it was made from. Slack is at the slow corner (ss,
1.60 V, 100 C) in mode ``func`` unless stated, hold at the fast corner. A
record of each run is in the file named in the last column. T1 to T7
are timed with placement parasitics, T1, T3, T5, T6 and T7 after the clock tree, and
their overflow is from a global-route probe or the flow's stopped route. T7's
DRC count is the detailed router's own count after 19 iterations. T8 is the
top built from commit 60502b5: its WNS and hold are the sign-off run's,
its DRC count the detailed router's own at the
end of its route, and its area the flow's design area; its whole sign-off
run is recorded in ``t8_top_met5_open.rst``. T9 is the top rebuilt from its
placement with the fixes that T8's sign-off run called for (flow files of
commit 106879f): its global route repeated T8's (overflow 181, 1,301
antenna jumpers), its WNS and TNS are timed in mode ``func`` with the global
route's parasitics, and it was stopped in detailed routing at iteration 62
with 5 violations, so it has no sign-off run. T10 is the top built from
commit 3de98f4 (RTL V11, the reworked clock tree) with partition C6's views.
Its global route stage stopped with GRT-0045 in the second antenna repair,
and its WNS and TNS are the flow's own after the stage's setup repair, on
ripple adders that synthesis left in the SPRT updaters. T11 is the top built
from commit 81dd26e, with ABC's target at the typical corner's speed; it
synthesized to the same netlist as T10 and was stopped at placement. T12 is
the top built from commit 19d0953 (RTL V12): its WNS and TNS are the flow's
own after the global route's setup repair. It was stopped after its
incremental global route of the antenna repair's 4,242 diodes had run for
over 80 minutes, so it has no detailed route or sign-off run. T13 is the
top built from commit e4cc67b on partition C6's views, with the first
pass of distant-sink buffers left off the tree buffers, and judged by a
whole sign-off run (``build/signoff_runs/t13_whole``, not recorded): its
overflow is the global route's, its DRC count the detailed router's own. T14
is the top built from commit f3c3ef0 on partition C7's views, with the
router-shorts step of commit a84283c; its WNS, TNS and hold are the flow's
estimate after detailed routing, where its closure repair crashed, and its
DRC count is the router's own. T14b is T14's route stage run again from
its global route without the closure repair: its WNS and hold are those
that its whole sign-off run recorded in ``runs/signoff.csv`` (commit
27e6ee4), and its DRC count is the router's own after the router-shorts
step. C8 is the partition rebuilt from the committed files at the start of
a new build folder (inputs as C7's) and judged by two whole sign-off runs:
SIGNOFF PASS with every figure equal to C7's, 28 checks, and then 29 with
the own checks' faults added to its configuration (commit 08a5e6e). T15
is the top rebuilt from synthesis on partition C8's views with the closure
stage after its route (commits bb80e70 to dffb6a5); T15a is its first
complete closure (commit 32999e3), finished on a copy of its database with
the final report's supply check left out, since a probe cell stopped it,
and judged by a trial whole sign-off run on that copy
(``build/signoff_runs/t15a``, not recorded): its WNS, TNS and hold are that
run's, its overflow the global route's, and its DRC count the closure
router's own. T15's row is its second closure, stopped in the whole reroute from the
guides: its WNS, TNS and hold are the closure's own after its repairs, on
the extracted parasitics of the route it repaired, and its DRC count the
router's at the 50th iteration. T15c is T15's third closure (commit c3f16e7), with the pin-access step, finished by the flow: its WNS, TNS and hold are those read from its whole sign-off run before the machine stopped, which lost the run, its verdict and its build folder; its DRC count is the closure router's own. E3 is the engineering change on a copy of T15a's top again: its WNS is on placement parasitics before its hold repair, its hold after it, and it stopped on a Tcl error after its route. C9 is the partition rebuilt from commit 27c33ac on a new machine in an empty build folder, judged by a whole sign-off run with ``--record``: SIGNOFF PASS, 28 checks, with every figure in ``runs/signoff.csv`` equal to C8's. T16 is the top rebuilt from commit 27c33ac on partition C9's views with the met5 straps moved off the SRAM pin rows: its WNS and hold are the flow's own after its global route, whose overflow left the repairs to after routing, and its DRC count is the router's own when it was stopped in its 14th iteration. T17 is the top built from commit e66bbe4 on partition C9's views with met5 strap segments cut at the SRAM pin rows: its WNS and TNS are the closure stage's after its setup repair on extracted parasitics, and its DRC count the route stage's own after 64 iterations; its closure route was at 17 violations in its 62nd iteration when the session's time ran out, so it has no finished top. T17c is T17's closure run again with its router capped at 24 iterations (commit dbccacf), finished by the flow and judged by a whole sign-off run with ``--record``: its WNS, TNS and hold are the sign-off run's, its DRC count the closure router's own, its area the sign-off figure ``cell_area_um2``. T18 is T17's placement and tree routed again from its global route with the grid's pin shapes cut and the straps within 10 um of a pin row cut (commit e1bfebb), with two rounds of the closure of commit 77e52e8, finished by the flow and judged by a whole sign-off run with ``--record``: its WNS, TNS and hold are the sign-off run's, its DRC count the closure router's own, its area the sign-off figure ``cell_area_um2``. T18b is T18's second-round database with three more closure rounds (commits c211831 to 0899514), each run outside ``make`` in a scratch folder, finished by the flow and judged by a whole sign-off run with ``--record``: its WNS, TNS and hold are the sign-off run's, its overflow T18's global route's, its DRC count the last closure router's own, its area the sign-off figure ``cell_area_um2``. T19 is the top rebuilt by ``make rae_top`` from its clock tree at commit c6cd82e: its WNS, TNS and hold are the closure's own, on extracted parasitics, after its first closure round (commit f4607a8), its overflow its global route's, its DRC count that round's router's own; it was stopped in its first round run again at commit d9592a7. T18c is T18b's last closure database with a sixth closure round of commit aab7f45, run outside ``make``, finished by the flow and judged by a whole sign-off run with ``--record``: its WNS, TNS and hold are the sign-off run's, its overflow T18's global route's, its DRC count the closure router's own, its area the sign-off figure ``cell_area_um2``. T18c7 is a seventh round on T18c's database (commit 217e51a's skew step not yet in it): its WNS, TNS and hold are the closure's own after its route, and it was set aside. T18d is T18c's database with a seventh round of commit 43a370b, finished by the flow: its WNS is that of a sign-off run of the slack, clocks, antenna and electrical groups (``--only``), which met setup and failed electrical on one buffer of its setup repair (slew 3 ns at ss on 5 pins, 164.6 fF against 81.5 fF), its hold that run's. T18e is T18d's database with an eighth round of commit 43a370b (``CLOSURE_CLOCKS`` 0), finished by the flow and judged by a whole sign-off run with ``--record``: SIGNOFF PASS; its WNS, TNS and hold are the sign-off run's, its overflow T18's global route's, its DRC count the closure router's own, its area the sign-off figure ``cell_area_um2``. T18f is T18e's database with a ninth and tenth closure round (commits d05756d and a58f8bf), run outside ``make``, finished by the flow and judged by a whole sign-off run with ``--record``: OPEN on one antenna net; its WNS, TNS and hold are the sign-off run's, its overflow T18's global route's, its DRC count the closure router's own, its area the sign-off figure ``cell_area_um2``. T18f11 is T18f's database with an eleventh round (commit 9dd8b25), finished by the flow and judged by a sign-off run of the slack, antenna and electrical groups (``--only``), which failed setup and electrical: its WNS, TNS and hold are that run's. T18g is T18f11's database with a twelfth round (commit 486f087), finished by the flow and judged by a whole sign-off run with ``--record``: its WNS, TNS and hold are the sign-off run's, its area the sign-off figure ``cell_area_um2``. T19b is ``make rae_top`` from the routed database at commit 13e3dc0: its WNS, TNS and hold are the closure's own after its first round, on extracted parasitics, and its second round stopped on RSZ-0074. E7 is the engineering change of commit ccffce0 applied to T18e's finished top: its WNS and hold are the script's own on its routed and extracted parasitics before their repair, and it was finished by the flow but not judged. E8 is the engineering change of commit 1800706 applied to T18e's finished top and judged by a whole sign-off run with ``--record``: its WNS, TNS and hold are the sign-off run's, its DRC count the change's router's own, its area the sign-off figure ``cell_area_um2``. E9 is the engineering change of commit 649f840 applied to T18g's finished top, finished by the flow and judged by a sign-off run of the slack, antenna, electrical, frozen and clocks groups (``--only``): its WNS and TNS are that run's. C10 is the partition rebuilt by ``make rae_corr-finish`` from commit 9603270 on a new machine in an empty build folder, judged by a whole sign-off run with ``--record`` at commit 29c87d1 (the partition's inputs unchanged): SIGNOFF PASS, 28 checks, with every figure in ``runs/signoff.csv`` equal to C9's. T20a is ``make rae_top`` at commit 2418fa8 (RTL V13, two record buses) on C10's views: its overflow is the flow's count after global route, which left the repairs to after detailed routing, and its DRC count the router's own when it was stopped in its 13th iteration. T20b is ``make rae_top-grt`` at commit fb87b1f (one record bus): its overflow is the flow's count, its WNS and TNS the flow's setup repair's on the global routes when it was stopped. T20 is ``make rae_top`` at commit 4714233 on C10's views: its overflow is the flow's count after global route, its WNS and hold the flow's repairs' on the global routes, and its DRC count the router's own after its first iteration, when the machine stopped and the run and its build folder were lost. T21 is ``make rae_top`` at commit 44ca96c on C11's views, to its routed and filled database, with the Makefile's three closure rounds run outside ``make`` on it, the first with the closure of commit 54f6795 and the others with that of commit e0eab0f, finished by the flow and judged by a whole sign-off run with ``--record``: SIGNOFF FAIL; its WNS, TNS and hold are the sign-off run's, its overflow the flow's count after global route, its DRC count the third round's router's own, its area the sign-off figure ``cell_area_um2``. T22 is ``make rae_top`` at commit 54f6795 in a build folder of its own on C11's views, with the closure of commit a2dfec8: its overflow, WNS and hold are the flow's after its repairs on the global routes, and its first closure round was routing at the end of the session. E10 is the engineering change applied to T21's finished top (``make -o eco-cones eco`` at commit 0686ad1) and judged by a whole sign-off run with ``--record``: SIGNOFF FAIL; its WNS, TNS and hold are the sign-off run's, its DRC count the change's router's own, its area the sign-off figure ``cell_area_um2``. T21r4 is a fourth closure round (commit e0eab0f) on a copy of T21's results: its WNS, TNS and hold are the round's own on its extracted parasitics. T21r5 is a fifth round on T21r4 with the closure of commit 40d6eae, likewise, and T21r6 a sixth on T21r5 with that of commit a2dfec8 and the clock step on. C11 is the partition rebuilt by ``make rae_corr-finish`` at commit 3138267 on a new machine in an empty build folder, judged by a whole sign-off run with ``--record``: SIGNOFF PASS, 28 checks, with every figure in ``runs/signoff.csv`` equal to C10's. T22 was lost with its machine in its first closure round, and its build folder with it. T23 is ``make rae_top`` at commit e4662e5 (RTL V14) on C12's views: its WNS and hold are the flow's report after global route, unrepaired, its overflow the flow's count, and its DRC count the router's own after 16 iterations, when it was stopped. T23c is ``make rae_top-grt`` at commit 54f6795 (RTL V13) in a folder of its own on this machine, for comparison: its overflow is the flow's count, T21's. T24 is ``make rae_top`` at commit 98b37f5 from placement: its WNS, TNS and hold are the tree step's on placement estimates, its overflow the flow's count; it was stopped in the repairs after global route. T24f is a trial of the fold of commit abe4cea on 98b37f5 to global route: its WNS and hold are the stage's report, unrepaired, and its overflow the router's table. T25 is ``make rae_top`` at commit abe4cea from placement: its WNS, TNS and hold are the flow's report after its repairs on the global routes, its overflow the flow's count; it was stopped at the start of its detailed route. T26 is ``make rae_top`` at commit 347c4e1 (RTL V15) from synthesis on C12's views: its overflow is the flow's count after global route, its DRC count the flow's router's own at its end, with the Makefile's three closure rounds and the flow's finish, judged by a whole sign-off run with ``--record``: SIGNOFF FAIL; its WNS, TNS and hold are the sign-off run's, its DRC count the flow's router's own (the third round's route also ended at none), its area the sign-off figure ``cell_area_um2``. C13 is the partition rebuilt by ``make rae_corr-views`` at commit aa9f272 on a new machine in an empty build folder, judged by a whole sign-off run (``-j 3``, beside the top's flow): SIGNOFF PASS, 29 checks, with every figure in ``runs/signoff.csv`` equal to C12's to the figures' recorded digits. T27 is ``make rae_top`` at commit aa9f272 (the top's inputs as at commit 347c4e1) on C13's views, on a new machine in an empty build folder, with the Makefile's three closure rounds (4 hours 6 minutes on eight threads, beside the partition's sign-off run and the change's cones), judged by a whole sign-off run (``-j 8``, 48 minutes, beside the change): SIGNOFF OPEN, 29 checks pass, slack, clocks and electrical open under the rows of ``signoff/pending``; each closure round's extracted slack and every figure in ``runs/signoff.csv`` equal T26's. E11 is the engineering change applied to T27's finished top (``make -o eco-cones eco`` at commit aa9f272, 73 minutes on six threads): 412 cells added, 145 dead gates removed, 52 antenna diodes; its whole sign-off run (``-j 14 --record``) passed the frozen check and printed the WNS and TNS of this row, and had not reached its DRC, faults and record checks when the session ended, so nothing of it is recorded. E12 is ``make eco`` at commit e3b3ded on T27's finished top, kept in the build folder (``make rae_corr-views`` and ``make rae_top rae_top-views`` on eight threads kept every stage, the views were written again, and the change and its cones ran again, 70 minutes on six threads), with every figure of its log equal to E11's and ``make eco-frozen-list`` leaving the frozen list unchanged; it was judged by a whole sign-off run with ``--record`` (``-j 14``, 47 minutes), SIGNOFF FAIL only on the record items that ``signoff/pending`` still held, and, with those rows removed, by a whole sign-off run (``-j 8``, 44 minutes, beside a whole sign-off run of T27 at ``-j 6``, SIGNOFF OPEN with every figure equal to T26's to the figures' recorded digits): SIGNOFF OPEN, 28 checks pass, slack, clocks, electrical and antenna open under the rows of ``signoff/pending``, the record's figures equal to those of the first run; its WNS, TNS and hold are the sign-off run's, its DRC count the change's router's own, its area the sign-off figure ``cell_area_um2``. C12 is the partition rebuilt by ``make rae_corr-views`` at commit e4662e5 on a new machine in an empty build folder (25 minutes on eight threads), judged by a whole sign-off run with ``--record`` (9 minutes, three jobs): SIGNOFF PASS, 28 checks, with every figure in ``runs/signoff.csv`` equal to C11's to the figures' recorded digits. E6 is the engineering change of commit 278d398 applied to T18b's finished top and judged by a whole sign-off run with ``--record``: its WNS, TNS and hold are the sign-off run's, its DRC count the change's router's own, its area the sign-off figure ``cell_area_um2``. E5 is the engineering change of commit 278d398 applied to a copy of T17c's finished top: its WNS is the script's on the global routes after its repairs, its hold the global routes' after its hold repair on placement parasitics, and its DRC count the router's own after its 24 iterations, before the antenna round. E4 is the engineering change applied to a copy of T17c's finished top (eco/eco.tcl as of commit a16635b): its WNS and hold are on placement parasitics after its repairs, its DRC count its router's own after 64 iterations, and it wrote the first ECO database and GDS. E2 is the engineering change applied to a copy of T15a's
finished database; its WNS and hold are on placement parasitics before its
hold repair, and its DRC count is its router's own, after which it was
stopped in its antenna rounds. E1 is the engineering change applied to
T13's database; its WNS and hold are on placement parasitics before its
hold repair. C6 is
the partition hardened again from commit f7a6bca for RTL V11, judged by a
whole sign-off run: every check passes but the port-register skew at ss
(0.481 ns against 0.3 ns), listed in ``signoff/pending``.

Layout runs are listed in the first table. C5 is the partition rebuilt from
the committed files of commit 9121438 and judged by a whole sign-off run
(SIGNOFF PASS, every figure equal to C4's in ``runs/signoff.csv``); its area
is the sign-off figure ``cell_area_um2``.

=====  ========  ==================  ==========  ========  ==========  ========  =====  ==========  =====================================
Run    Level     Stage reached       WNS (ns)    TNS (ns)  Hold (ns)   Overflow  DRC    Area (um2)  Record
=====  ========  ==================  ==========  ========  ==========  ========  =====  ==========  =====================================
C1     rae_corr  synthesis           +0.97       0         n/a         n/a       n/a    190,150     ``c1_partition_synthesis.rst``
C2     rae_corr  clock tree          -0.39       -3.61     n/a         n/a       n/a    227,889     ``c2_partition_first_placement.rst``
C3     rae_corr  sign-off            +3.30       0         +0.013      0         0      228,594     ``c3_partition_first_route.rst``
C4     rae_corr  sign-off            +3.25       0         +0.036      0         0      237,507     ``c4_partition_closure.rst``
C5     rae_corr  sign-off            +3.25       0         +0.036      0         0      230,948     this table
T1     rae_top   global route, stop  -5.39       -5,409    +0.047      ~50,000   n/a    n/a         ``t1_top_placement.rst``
T2     rae_top   placement           -5.38       -3,209    n/a         n/a       n/a    n/a         ``t2_top_v9_placement.rst``
T3     rae_top   clock tree, stop    -3.94       -1,820    n/a         20,885    n/a    n/a         ``t3_top_floorplan.rst``
T4     rae_top   placement           -2.82       -360.5    n/a         35,954    n/a    n/a         ``t4_top_v10_placement.rst``
T5     rae_top   global route, stop  -1.78       n/a       n/a         ~19,000   n/a    n/a         ``t5_top_wide_channels.rst``
T6     rae_top   global route, stop  -1.65       n/a       n/a         ~3,900    n/a    n/a         ``t6_top_density_ndr.rst``
T7     rae_top   detailed, stopped   -1.04       n/a       n/a         2,586     1,516  n/a         ``t7_top_buffers_gates.rst``
T8     rae_top   sign-off            -1.35       n/a       +0.001      181       3      3,738,433   ``t8_top_met5_open.rst``
T9     rae_top   detailed, stopped   -1.08       -47.1     n/a         181       5      n/a         ``t9_top_clock_balance.rst``
C6     rae_corr  sign-off            +1.28       0         +0.015      0         0      234,601     this table
T10    rae_top   global route, fail  -5.52       -134.0    n/a         241       n/a    n/a         this table
T11    rae_top   placement, stopped  n/a         n/a       n/a         n/a       n/a    n/a         ``t12_top_v12.rst``
T12    rae_top   global route, stop  -2.49       -4.7      n/a         147       n/a    n/a         ``t12_top_v12.rst``
T13    rae_top   sign-off            -1.74       -88.9     -0.117      91        26     3,769,145   ``t13_t14_top_port_clocks.rst``
C7     rae_corr  sign-off            +1.61       0         +0.035      0         0      232,716     ``c7_partition_port_skew.rst``
T14    rae_top   detailed, crashed   -0.995      -9.8      -0.143      166       11     n/a         ``t13_t14_top_port_clocks.rst``
E1     rae_top   ECO detailed, stop  -5.79       n/a       -0.573      n/a       n/a    n/a         ``e1_eco_first_routed.rst``
T14b   rae_top   sign-off            -1.79       n/a       -0.162      166       35     n/a         ``t13_t14_top_port_clocks.rst``
C8     rae_corr  sign-off            +1.61       0         +0.035      0         0      232,716     this table
T15    rae_top   closure, stopped    -0.757      -3.4      +0.051      166       101    n/a         ``t15_top_closure_stage.rst``
E2     rae_top   ECO detailed, stop  -5.20       n/a       -0.037      n/a       9      n/a         ``e1_eco_first_routed.rst``
T15a   rae_top   sign-off, trial     -2.12       -75.98    -0.044      166       14     n/a         ``t15_top_closure_stage.rst``
T15c   rae_top   sign-off, cut off   -2.15       -79.42    -0.0014     166       12     n/a         ``t15_top_closure_stage.rst``
E3     rae_top   ECO detailed, fail  -5.20       n/a       +0.050      n/a       n/a    n/a         ``e1_eco_first_routed.rst``
C9     rae_corr  sign-off            +1.61       0         +0.035      0         0      232,716     this table
T16    rae_top   detailed, stopped   -3.04       n/a       -0.68       524       263    n/a         ``t16_top_met5_offset.rst``
T17    rae_top   closure, cut off    -0.767      -6.9      n/a         86        12     n/a         ``t17_top_met5_cuts.rst``
T17c   rae_top   sign-off            -0.961      -12.6     -0.0047     86        24     615,340     ``t17_top_met5_cuts.rst``
T18    rae_top   sign-off            -0.185      -1.42     -0.0178     90        2      629,230     ``t18_top_pin_cuts.rst``
T18b   rae_top   sign-off            -0.099      -0.224    +0.047      90        0      632,537     ``t18b_top_buffers_guides.rst``
E4     rae_top   ECO finished        -0.068      n/a       +0.050      n/a       16     n/a         ``e1_eco_first_routed.rst``
E5     rae_top   ECO finished        +1.237      n/a       -0.200      n/a       29     n/a         ``e1_eco_first_routed.rst``
E6     rae_top   sign-off            -0.119      -0.307    -0.0797     n/a       0      637,241     ``t18b_top_buffers_guides.rst``
T19    rae_top   closure, stopped    -1.674      -20.18    -0.556      182       0      n/a         ``t18c_t19_relay_skew.rst``
T18c   rae_top   sign-off            -0.017      -0.036    +0.046      90        0      633,256     ``t18c_t19_relay_skew.rst``
T18c7  rae_top   closure, set aside  -0.137      -0.19     +0.050      90        0      n/a         ``t18c_t19_relay_skew.rst``
T18d   rae_top   sign-off, partial   +0.017      0         +0.046      90        0      n/a         ``t18c_t19_relay_skew.rst``
T18e   rae_top   sign-off, PASS      +0.017      0         +0.046      90        0      633,274     ``t18c_t19_relay_skew.rst``
E7     rae_top   ECO finished        -0.727      n/a       -0.053      n/a       n/a    n/a         ``t18f_e7_reset_branch.rst``
T19b   rae_top   closure, fail       -1.180      -6.01     -0.642      182       n/a    n/a         ``t18f_e7_reset_branch.rst``
T18f   rae_top   sign-off, OPEN      +0.005      0         +0.046      90        0      634,070     ``t18f_e7_reset_branch.rst``
T18f11 rae_top   sign-off, partial   -0.015      -0.034    +0.046      90        0      n/a         ``t18f_e7_reset_branch.rst``
T18g   rae_top   sign-off, PASS      +0.005      0         +0.046      90        0      634,123     ``t18f_e7_reset_branch.rst``
E8     rae_top   sign-off, OPEN      -0.023      -0.023    +0.038      n/a       0      637,871     ``t18f_e7_reset_branch.rst``
E9     rae_top   sign-off, partial   -0.039      -0.100    n/a         n/a       n/a    n/a         ``t18f_e7_reset_branch.rst``
C10    rae_corr  sign-off, PASS      +1.61       0         +0.035      0         0      232,716     this table
T20a   rae_top   detailed, stopped   n/a         n/a       n/a         701       622    n/a         ``t20_v13_own_loads.rst``
T20b   rae_top   global route, stop  -3.240      -199.1    n/a         84        n/a    n/a         ``t20_v13_own_loads.rst``
T20    rae_top   detailed, lost      -0.566      n/a       -0.02       23        43774  n/a         ``t20_v13_own_loads.rst``
C11    rae_corr  sign-off, PASS      +1.61       0         +0.035      0         0      232,716     this table
T21    rae_top   sign-off, FAIL      -0.116      -0.665    -0.098      9         0      674,593     ``t21_closure_signoff.rst``
T21r4  rae_top   closure, trial      -0.094      -0.12     -0.073      9         0      n/a         ``t21_closure_signoff.rst``
T21r5  rae_top   closure, trial      -0.090      -0.10     +0.050      9         0      n/a         ``t21_closure_signoff.rst``
T21r6  rae_top   closure, trial      -0.054      -0.09     +0.050      9         0      n/a         ``t21_closure_signoff.rst``
E10    rae_top   sign-off, FAIL      -0.363      -2.17     -0.124      n/a       0      679,522     ``t21_closure_signoff.rst``
T22    rae_top   closure, lost       -0.16       n/a       -0.01       9         n/a    n/a         ``t21_closure_signoff.rst``
C12    rae_corr  sign-off, PASS      +1.61       0         +0.035      0         0      232,716     this table
T23    rae_top   detailed, stopped   -5.40       n/a       -3.21       900       926    n/a         ``t23_v14_rebuild.rst``
T23c   rae_top   global route, comp  n/a         n/a       n/a         9         n/a    n/a         ``t23_v14_rebuild.rst``
T24    rae_top   global route, stop  -1.27       -437      +0.03       2         n/a    n/a         ``t23_v14_rebuild.rst``
T24f   rae_top   global route, trial -3.86       n/a       -0.77       0         n/a    n/a         ``t23_v14_rebuild.rst``
T25    rae_top   global route, stop  -1.69       -24.3     +0.05       0         n/a    n/a         ``t23_v14_rebuild.rst``
T26    rae_top   sign-off, FAIL      -0.350      -7.395    +0.052      0         0      656,933     ``t23_v14_rebuild.rst``
C13    rae_corr  sign-off, PASS      +1.61       0         +0.035      0         0      232,716     this table
T27    rae_top   sign-off, OPEN      -0.350      -7.395    +0.052      0         0      656,933     this table
E11    rae_top   sign-off, cut off   -0.517      -16.65    n/a         n/a       n/a    n/a         this table
E12    rae_top   sign-off, OPEN      -0.517      -16.65    +0.047      n/a       0      661,658     this table
=====  ========  ==================  ==========  ========  ==========  ========  =====  ==========  =====================================

Function and power runs are listed in the second table.

=====  ========  ========================================  ================================================  ==================================
Run    Level     Checks                                    Result                                            Record
=====  ========  ========================================  ================================================  ==================================
F1     rae_corr  lock, design, bench, coverage, mutants    pass: 100% lines and branches, 29/30, 19/20       this table
F2     rae_top   lock, design, bench, coverage, mutants    fail: mutants 23/30 (bar 26), 15/20               this table
F3     rae_top   lock, design, bench, coverage, mutants    pass: 97.9% lines, 96.8% branches, 27/30, 16/20   this table
F4     rae_top   lock, design, bench                       pass: six runs, the phase run among them          this table
F5     rae_top   lock, design, bench, coverage, mutants    pass: 98.7% lines, 97.4% branches, 27/30, 16/20   this table
F6     rae_top   lock, design, bench                       pass on RTL V12: seven runs                       this table
F7     rae_top   lock, design, bench, coverage, mutants    pass on RTL V12: 98.7%, 97.4%, 26/30, 16/20       this table
F8     rae_top   lock, design, bench, coverage, mutants    pass on RTL V12: 98.7%, 97.4%, 26/30, 18/20       this table
F9     both      CI in a fresh clone, empty HOME           pass at 08a5e6e, 24 min; survivors as F1, F8      this table
F10    both      CI in a fresh clone, empty HOME           pass at dc70964, 13 min; survivors as F1, F8      this table
F11    both      CI in a fresh clone, empty HOME           pass at c5b3a55, 15 min; survivors as F1, F8      this table
F12    both      CI in a fresh clone, empty HOME           pass at daae588, 22 min; survivors as F1, F8      this table
F13    both      CI in a fresh clone, empty HOME           pass at e1399ab, 23 min; survivors as F1, F8      this table
F14    both      CI in a fresh clone, empty HOME           pass at e66bbe4, 46 min beside run T17; as F13   this table
F15    rae_top   bench, timed and profiled                 pass; 76 to 83 s under load, 5% in the bench      ``f15_top_bench_profile.rst``
F16    both      CI in a fresh clone, empty HOME           pass at e8e8032, 19 min beside E4; as F13        this table
F17    both      CI in a fresh clone, empty HOME           pass at b5f82d6, 26 min beside checks; as F13    this table
F18    both      CI in a fresh clone, empty HOME           pass at 3972f4f, 27 min beside a trial; as F13   this table
F19    both      CI in a fresh clone, empty HOME           pass at ce29363, 24 min beside T19, E6; as F13   this table
F20    both      CI in a fresh clone, empty HOME           pass at 43a370b, 24 min beside T18c, T18d; as F13  this table
F21    both      CI in a fresh clone, empty HOME           pass at 486f087, 20 min beside T18f, E8; as F13    this table
F22    both      CI in a fresh clone, empty HOME           fail at 29c87d1: top mutants 25/30 (bar 26)        this table
F23    both      CI in a fresh clone, empty HOME           pass at 2ac30d8, 19 min beside T20a; 26/30, 18/20  this table
F24    rae_top   lock, design, bench, coverage, mutants    pass at fb87b1f: 8 runs, 26/30, 18/20              this table
F25    rae_top   lock, design, bench, coverage, mutants    pass at 4714233: 8 runs, 26/30, 18/20              this table
F26    both      CI in a fresh clone, empty HOME           pass at 4714233, 20 min beside T20; as F23         this table
F27    rae_top   lock, design, bench, coverage, mutants    pass at bd2d5cf: 8 runs, 26/30, 18/20              this table
F28    both      CI in a fresh clone, empty HOME           pass at 458aa24, 18 min beside T21; as F23         this table
F29    both      CI in a fresh clone, empty HOME           pass at 852be8f, 17 min beside T21; as F23         this table
F30    both      CI in a fresh clone, empty HOME           pass at 0ea9140, 18 min beside T21; as F23         this table
F31    both      CI in a fresh clone, empty HOME           pass at a21429f, 23 min beside T21; as F23         this table
G1     rae_top   gatesim, synthesized netlist              pass on RTL V12: seven runs, seeds 1-3 and ones   ``t12_top_v12.rst``
P1     both      idle power, synthesized netlists          4.94% of full load (limit 15%), estimate          ``p1_idle_power_synthesized.rst``
V1     rae_top   views, trial on T21's routed database     all views written; clock driver found in them     ``t20_v13_own_loads.rst``
V2     rae_top   views of T21's finished top               all views written, func and shift SDC             ``t21_closure_signoff.rst``
F32    rae_top   own checks on T21's sign-off output       flat timing and idle power fail; faults caught    ``t21_closure_signoff.rst``
F33    both      CI in a fresh clone, empty HOME           pass at 7dc617a, 12 min beside T22; as F23         this table
F34    both      CI in a fresh clone, empty HOME           pass at 558cf33, 10 min beside T22; as F23         this table
F35    rae_top   lock, design, bench, coverage, mutants    pass at e4662e5 (RTL V14): 26/30, 18/20           this table
F36    both      CI in a fresh clone, empty HOME           pass at e4662e5, 16 min beside C12; as F35         this table
F37    both      CI in a fresh clone, empty HOME           pass at 953900a, 14 min beside T25; as F35         this table
F38    rae_top   lock, design, bench, coverage, mutants    pass at 347c4e1 (RTL V15): 26/30, 18/20           this table
=====  ========  ========================================  ================================================  ==================================

F1 is sign-off run ``int_corr_function`` (commit bdc7a2d), F2 is
``int_top_function`` (commit 7673ee4), F3 is ``tb_top2_4`` (commit 62228da)
and F4 is ``top_bench_v10``, on RTL V10 with the front-end sample count
(commit 9121438). F5 is ``top_function2``, on RTL V10 with the seventh top
bench run (``+test=sweep``), which took the mutant score from 25/30 on RTL V10
back to 27/30. The sign-off command's output folders are under
``build/signoff_runs/`` and are not committed. F2 led to sharper checks in
the top testbench: a stall placed where a lane's burst is received but not
decided at its next capture, cells just under the accept threshold, and
checks on a held result and on ``seed_ready`` after every transfer.

F7 is CI's run ``ci_rae_top_function`` in a fresh clone of commit 9180c81
(RTL V12). Eight mutants survive it (4 of 30 and 4 of 20), one more than
F5's seven.

F35 is ``signoff run signoff/rae_top.toml --only
lock,design,bench,coverage,mutants`` at commit e4662e5 (RTL V14, the
carrier word's sum as a prefix adder): the eight bench runs pass, ``drift``
among them, with 192 decisions an epoch and a reload of 60 cycles in the
workload; 98.7% of lines and 97.5% of branches; mutants 26/30 and 18/20,
with the six survivors of F8 (1, 18, 26, 31, 94 and 106). The bench's
runs took 56 s in all. F36 is CI in a fresh clone of the same commit, with
the same function figures. F38 is the same sign-off run at commit
347c4e1 (RTL V15): the same verdicts and figures (192 decisions, reload
60 in the workload and 80 in the sweep, 98.73% and 97.5%, the same six
survivors); the bench's runs took 65 s beside a layout run. F37 is CI in a
fresh clone at commit 953900a.

F8 is ``signoff run signoff/rae_top.toml --only
lock,design,bench,coverage,mutants`` after the bench was sharpened for F7's
survivors. The command drew the same mutants, and two more are caught. The
idle run now starts with a front-end reset two to four core cycles after a
marked sample is captured, which catches a mark register left without reset
(control 103, taken as equivalent after F5). The sweep run now resets the
front end 58 cycles after sample 7,161 and sends its batch again, which
catches a prefetch record that survives the flush (control 107). That case
hits the mutant at that one delay only (56, 57, 59 and 60 miss it), so a
timing change in the scheduler would call for a new delay. Both checks fail
on a mutated copy and pass on the RTL. The seven runs took 32.5 s together.

Six survive F8. Three are taken as equivalent at the ports by reasoning,
not by a proof: the inverted toggle synchronizer output (18) cancels in the
edge detector, and its one extra pulse falls while ``rst_n`` holds the core;
the park guard of the selected lane (94) only moves a park load a few
cycles after a loss, and every lane is parked before the restarted index
brings an epoch start; copy 0 of the stuck ``skip_open`` selection (31) is
overridden by the served partition's own copy later in the loop. The
report does not say which copy of 31 is mutated; copy 3 is caught by the
sweep run on a copy mutated outside the sign-off command, and copies 1 and 2 would be visible but no run reaches
them, so if the survivor is one of those it is a miss. Three are visible
at the ports and no run reaches their state, and they are listed as misses:
a parked lane still selected when the load window closes (26; the last load
of a switch comes at least 54 cycles before the window closes in every
run), a head slot bit that matters only when one lane chooses last in one
epoch and first in the next (1), and an outstanding count lost under a
result stall whose next burst is decided inside the lane's own load window
(106).

Seven mutants survive F5. Four could be caught at the ports but no run
reaches their state: two need a narrow prefetch-queue state (a wrapped queue
with one slot pattern, or a flush in the one cycle a record is mid-pipeline),
one needs a selection left unused when the load window closes (that path is
not covered), and one only shifts choice timing after a result-link stall,
where the model does not predict the order. Three (an inverted synchronizer
output, an unreset mark register, and a second park load while no samples
arrive) are taken as equivalent at the ports by reasoning, not by a proof,
because the equivalence proofs did not finish at this size. The sweep run
also reads RELOAD_MAX = 80 cycles (design review finding V1).
