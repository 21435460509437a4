.. ============================================================================
.. t20_v13_own_loads.rst -- RTL V13 and the top laid out again on it
.. ============================================================================

==========================================================================
RTL V13 and runs T20a, T20b and T20: own-block loads, the top laid out again
==========================================================================

1. The fault
============

A lane that the sweep gives its own block again was kept without a load
(``do_keep`` in the lane scheduler moved only ``last``), and the partition
restarted the lane at every epoch start from the ``g0`` of its last load.
Every dwell after the first therefore lost the code Doppler term that the
interface specification carries in ``g0``. A partition with six or fewer
live blocks, as in every narrow window and at the end of every search, was
searched without code Doppler from its second dwell on. At +32.73 kHz the
term reaches one quarter chip at E = 6.

The top bench's new ``drift`` run (commit 9c6225a) holds eight 3-block
seeds at about +32.73 and -32.73 kHz, six live blocks in each partition,
with thresholds that keep 128 of 192 cells open through dwell 7. On RTL V12
it fails at the first dwell after the step, in all four partitions and for
both signs:

.. code-block:: text

   BENCH FAIL drift: result of epoch start 28644 missing: prn 6 phase 2118 freq 32732 dwell 6 sat 5 bin 0 gen 1 (segment 0, sample 29544, count 901, 7220734.4 ns)

2. The change (RTL V13)
=======================

While the scheduler serves a partition, its prefetch composes the record of
every block that a lane of that partition holds, for the coming dwell, in
cycles with no search result (commit 2418fa8). Each composition takes one
window-map read and is tagged through the composition stages. The record
is kept per lane with the slot it was made for, and a lane given its own
block again is loaded with it. A queue flush leaves these compositions in
flight, and a change of the served partition drops them. RELOAD_MAX counts
the loads.

Two layouts of the top showed what the first form of the change cost in
wiring and timing, and the change took its final form in two more commits:

* Commit fb87b1f joins the head record and the own record beside the
  prefetch, so one record bus crosses the die to the load registers at the
  four partitions' pins, as before V13 (run T20a).
* Commit 4714233 selects that join from registers alone, and registers the
  carrier word beside its adder (run T20b). A lane taken straight from its
  decided pulse whose own block has just died waits one cycle for the head
  record.

The top bench on the final form (``signoff run --only design,bench``):

======================  ==========  ==========
Run                     V12         V13
======================  ==========  ==========
workload, RELOAD_MAX    60          60
sweep, RELOAD_MAX       80          80
resets, RELOAD_MAX      39          39
drift                   fails       passes, RELOAD_MAX 60
other four runs         pass        pass
======================  ==========  ==========

The top's synthesized netlist grew from 46,554 to 47,745 cells (4 of them
the partitions), about 300 flip-flops of them the own-block records.

3. Run T20a: two record buses
=============================

``make rae_top`` at commit 2418fa8, on partition C10's views. Global
route ended with an overflow of 701 by the flow's count (1,137 in the
congestion report, against 182 for T19b on RTL V12), so the flow left its
repairs to after detailed routing:

.. code-block:: text

   met3            591321        188467           31.87%             4 /  1 / 409
   met4            448316        118988           26.54%             1 /  3 / 538
   Total          2345721        778142           33.17%             7 /  7 / 1137
   [INFO GRT-0018] Total wirelength: 6734834 um

The overflow lay in a band at y 1,000 to 1,200 um, from the west
partitions' pin edge to the lane scheduler's cells beside the second bank.
The load registers sit at each partition's pins, and RTL V13 in this form
fed them two 47-bit records from the prefetch, each across the die. The
detailed route stood at 622 violations after 13 iterations and was
stopped.

4. Run T20b: one bus, selected late
===================================

``make rae_top-grt`` at commit fb87b1f. The joined bus brought the
overflow to 84 by the flow's count (412 in the report, 6.34 m of wire), so
the flow's repairs ran on the global routes. Its setup repair started at
-4.715 ns on ``u_sched.ld_data[85]``, because ``own_first``, which reads
the SPRT's decided pulse, now selected the bus ahead of its wires, and it
stopped at -3.240 ns on ``u_sched.u_prefetch.own_w[90]``, 1,022 endpoints
failing, on the carrier word's 42-bit sum, which now fed eight record
registers:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -4.715 |     -506.2 |     -934.7 |   1022 | u_sched.ld_data\[85\]$_DFFE_PN0P_/D
     160* |       8 |      36 |       34 |      0 |    17 |    +0.0% |   -3.240 |     -199.1 |     -802.7 |   1022 | u_sched.u_prefetch.own_w\[90\]$_DFFE_PP_/D

It was stopped in that repair.

5. Run T20: the final form, lost with its machine
=================================================

``make rae_top`` at commit 4714233 on C10's views. Global route ended at
an overflow of 23 by the flow's count (408 in the congestion report), so
the flow's repairs ran on the global routes; its setup repair ended at
-0.566 ns on 12 endpoints, the worst ``u_sched.ld_lane[5]``, with hold at
-0.02 ns. Detailed routing read 43,774 violations after its first
iteration when the machine stopped, and the run and its build folder were
lost.

6. The load lane register without a hold
========================================

Each partition's load registers sit at its pins, so the load decision
crosses the die into them. ``ld_lane`` took two gates more after the
decision than ``ld_valid``: a park load's enable and the hold mux. The
partition reads ``ld_lane`` only beside ``ld_valid``, and a park load is
never issued in the cycle of a chosen load, so commit bd2d5cf writes the
register on every cycle, with ``sel_lane`` when the partition is loaded
and its park lane otherwise. The top bench passes unchanged (run F27:
eight runs, 98.73% of lines and 97.5% of branches covered, mutants 26/30
and 18/20 with the survivors of F25).

7. Run T21: the top on RTL V13, built by make
=============================================

``make rae_top`` at commit 44ca96c (8 threads) on partition C11's views.
Synthesis gave 47,918 cells. The clock tree stage's repair ended at a
TNS of -0.07 ns. Global route ended at an overflow of 9 by the flow's
count (514 in the congestion report, 6.01 m of wire), so the flow's
repairs ran on the global routes: the setup repair started at -1.531 ns
on ``u_sched.u_prefetch.map_rd_addr[12]`` (580 endpoints) and ended at
-0.220 ns on 5 endpoints, the worst ``u_corr3/scan_in[1]``; the hold
repair ended at +0.051 ns. The stage's report read setup -0.27 ns (TNS
-1.99 ns) and 32 pins over the slew limit. Detailed routing came to no
violation in its 40th iteration, 1 h 40 min after it started; the routed
top read setup -0.537 ns and hold +0.045 ns in func on the flow's
estimate, and the closure stage's three rounds followed.

The first closure round read the routed and extracted top at setup
-1.698 ns (TNS -143.12 ns) and hold -0.524 ns (TNS -10.37 ns) in func. The
setup misses were the core reset into the four partitions' ``rst_n``
(-1.698 to -1.465 ns), reached at the end of the reset fanout tree, and
``u_corr3/scan_in[1]`` (-0.097 ns):

.. code-block:: text

   [INFO FLW-0959] partition inputs u_corr0/rst_n: at 15.328 ns on net6613, now on a branch from _16745_ (11.778 ns, 1408 um away), 5 repeaters (inbranch_0, inbranch_1, inbranch_2, inbranch_3, inbranch_4), expected at about 13.528 ns; 11 diodes moved with them
   [INFO FLW-0959] partition inputs u_corr1/rst_n: at 15.053 ns on net6628, now on a branch from _16745_ (11.778 ns, 2137 um away), 6 repeaters (...), expected at about 13.878 ns; 1 diodes moved with them
   [INFO FLW-0980] antenna buffers: 113
   [INFO FLW-0980] cells new or resized: 2886
   [WARNING FLW-0923] closure: placement check failed (DPL-0033); 20230 cells within 10 um of the change freed and legalized again
   [INFO FLW-0980] nets routed again: 5826

Its first route attempt stopped on a pin without access
(``u_builder.g_map[0].g_sat[3].doppler[5]/RESET_B``, DRT-1231); the
second, with 70 nets around that pin routed again, came to 137
violations by its 9th iteration and to 133 from its 12th, 109 of them
shorts and 22 spacing violations on met5, with one worker taking about
nine minutes of each iteration. The round's router is capped at 24
iterations.

8. Run T21: the first closure round's route, and the round again
================================================================

The second route attempt was lost with the machine. In a new session
the attempt was run again from the round's saved database before the
router (``5_4_closure_placed.odb``), capped at 10 iterations with its
violation report written (10 threads, 25 minutes): the counts matched
the lost attempt's iteration for iteration (31,424 after the first, 137
after the 10th). All 137 lay in one band over bank ``u_bank2``,
x = 1,104 to 1,962 um, y = 727 to 760 um:

.. code-block:: text

   Short met5 109, Metal Spacing met5 22, met1 4, met4 1, Cut Spacing via4 1
   net2628 73, net461 36, net467 35, net3185 32, net2446 27, net454 26, net2179 22
   Short met5 (1106.42, 745.50) - (1125.50, 745.74)  net2628 net2446
   Short met5 (1348.38, 735.30) - (1349.98, 736.00)  net2628 VSS

The seven nets each run from a driver east of the bank column (x about
1,800 um) to loads west of it (x 820 to 1,090 um). Over a bank met5 is
the only routing layer, and the band is the six met5 tracks between a
VSS strap (top edge y = 736.0 um) and a VDD strap (bottom edge y =
760.0 um). A comparison of the placed database with the routed top
showed that six of the seven had no changed, new or moved cell on any of
their pins: the closure's rule that routes again the nets of every cell
within 5 um of a change had taken their wires (4,439 of the round's
5,826 nets), and the router could not pack them back. The seventh,
``net2628``, had three new antenna diodes.

Three second passes were tried on the 10-iteration database, each
routing the nets named in its violation report again (8 threads). None
is kept in the tree:

* guides of one box around each net's pins on every layer: 3,001
  violations after its first iteration, 116 (103 met5 shorts) from its
  10th, at up to 20 minutes an iteration on one thread; stopped;
* the same boxes grown 230 um north and south, to reach a channel between
  banks: 72 violations after its 5th iteration, and a memory fault (28.9
  GB) in its 6th, the router's first iteration on tiles around guides;
* guides on met1 to met4 only, through the channel between banks nearest
  to the pins, in passes of 5 iterations: the first pass came to 92
  violations (1,498, 309, 163, 130, 92); the second, with the 34 nets
  then named (27 of them sent through a channel), read 10,619, 2,614,
  759 and 713 and was stopped. An incremental global route of the seven
  nets with met5 over the SRAMs derated by half, or closed, gave each the
  same one or two met5 guides over the SRAMs as before.

The closure at commit 53c6234 drops the 5 um neighbour rule (the nets at
a pin that the router names with DRT-1231 keep their own remedy), and
``make rae_top`` ran the closure stage again from the routed top: 1,387
nets were routed again instead of 5,826. Its first route attempt stopped
on DRT-1231 at the same pin as before; the second came to 34 violations
in 24 iterations (18,375 after the first, 647 after the 4th, 135 after
the 11th, 51 after the 17th), all on met5 over ``u_bank2`` between y =
735 and 757 um, and all among the same seven nets. The round's database
before the router showed that only ``net2628``, which took three new
antenna diodes, had lost its wires: the six others kept theirs, and the
router ripped them up around ``net2628``, to which the incremental global
route had given a met5 track in the span that the six held. The route's
antenna check then found 98 nets over the rule and added 480 diodes, and
the round was stopped in the route that followed.

A probe of the antenna repair alone on T21's routed top (every cell
locked, 2,487 diodes on the 724 nets over the rule) showed that the
repair itself leaves those 724 nets without wires, and its route stopped
on DRT-1231 at the same pin again
(``u_builder.g_map[0].g_sat[3].doppler[5]/RESET_B``).

At commit 490797b a net that the closure routes again, whose cells all
kept their master and place, keeps the guides of the input's route, with
a box on met1 and met2 from each new diode to its nearest cell (612
nets). The first round was run again from the routed top with that
script outside ``make``, since ``make rae_top`` would now build the top again
from synthesis (its constraints changed for the views, section 9). Its
router stopped at once with DRT-0222 (a pin visited by no guide) on eight
drivers, ``clkfar_755/X`` and ``rebuffer6612/X`` among them, whose loads
the clock step and the reset branches had moved to other nets: each of
their nets was left with the driver alone and the input's guides. Commit
211574f compared each net's pins with the input's as well, which changed
nothing (the drivers' pins had been on those nets), and stopped the same
way; commit ba1e4c7 leaves a net with one pin to the incremental route,
and the round was run again with it (8 threads): 1,387 nets routed again, 604 of
them on the input's guides; the first route attempt stopped on DRT-1231 at
the same pin as before, and the second read 15,411, 1,788, 1,253, 299,
156, 90, 53, 53 and 0 violations in its first nine iterations, none of
them on met5 after the 5th (met1 38, met2 14, mcon 1 after the 7th). Its
antenna check then found 87 nets over the rule and added 393 diodes, and
that pass's route came to no violation in its 10th iteration; the second
pass found 18 nets and added 446 diodes, and its route came to none in
its 5th. Five nets were left over the antenna rule for the next round.
On its extracted parasitics the routed top read:

.. code-block:: text

   [INFO FLW-0980] routed rae_top after closure: func setup -0.472 ns (TNS -6.13), hold -0.206 ns (TNS -6.35), extracted

against -1.698 ns and -0.524 ns before the round. The worst hold paths
were ``u_sprt3.env_tap[0]`` into ``u_builder.map_wr_data[31]`` (-0.206
ns) and the seed port ``seed_data[62]`` into ``u_builder.seed_word[62]``
(-0.145 ns). ``runs/t21_top_routed.png`` is the first round's routed
top, drawn by ``flow/common/picture.tcl``.

The second round (``CLOSURE_CLOCKS`` 1, outside ``make`` as well) gave 5
antenna nets 23 diodes, made or resized 290 cells and routed 495 nets
again, 8 of them on their input guides. Its route came to no violation
in its 7th iteration, its two antenna passes (29 and 3 nets) to none,
and no net was left over the antenna rule:

.. code-block:: text

   [INFO FLW-0980] routed rae_top after closure: func setup -0.303 ns (TNS -3.90), hold 0.010 ns (TNS 0.00), extracted

The third round (``CLOSURE_CLOCKS`` 0) started its setup repair at
-0.303 ns on 52 endpoints (the worst ``u_sched.ld_data[177]``), and the
repair stopped with GRT-0703 (a route that reaches no pin position) on
the extracted parasitics and again on placement estimates, which ended
the round without a database. The incremental global router reads each
net's guides as its route, and the first two rounds had given the nets
that kept their input guides a box over several global-route cells on
met1 and met2 for each new diode. The commit of this record writes those
diode guides as the global router does, one cell wide along the diode's
row on met1 and the nearest cell's column on met2; it has not been run,
and the rounds already made keep the old boxes in their databases. T21
has no finished top and no sign-off run at the end of this session.

9. Run V1: the top's views, a trial on T21's routed database
============================================================

``flow/common/views.sh`` with the environment of the Makefile's
``rae_top-views`` rule (Liberty mode ``func``; the SRAMs' typical views
and the partition's view of each corner as macro Liberty; 4 threads) on
T21's routed and filled database before closure, in a scratch results
folder that names it ``6_final.odb``. Every view was written: SPEF and
Liberty at ss, tt and ff, each in a session of its own, the abstract,
netlist and ``func`` SDC, and the ``shift`` SDC. The last step, the copy
of ``6_final.gds``, failed, since that database has no GDS. These views
describe a top that misses timing and is not signed off; they are not the
hand-off views.

The ``func`` SDC holds ``scan_en`` and ``scan_mode`` at 0 by case
analysis and the ``shift`` SDC at 1, and neither has the flow's
``set_false_path -setup`` from the two ports. Each Liberty view has 594
timing tables and no warning in its session's log.

The trial found one fault: the top's constraints kept the clock ports'
driving cell in the views, which the partition's constraints leave out.
A second trial with the top's constraints mended (in the commit of this
record) gave tables lower by up to 96 ps at ss, 52 ps at tt and 35 ps at
ff, the clock driver's delay that ``write_timing_model`` had added to
every arc.
