.. ============================================================================
.. t21_closure_signoff.rst -- run T21's closure rounds, its sign-off run and the trials after it
.. ============================================================================

==========================================================================
Run T21: closure rounds again, the whole sign-off run, and rounds 4 and 5
==========================================================================

Run T21 is ``make rae_top`` at commit 44ca96c on partition C11's views, to
its routed and filled top (``5_3_fillcell.odb``); its earlier closure
rounds are in ``t20_v13_own_loads.rst``, sections 7 and 8. Since commit
0ea9140 changed the top's constraints, which its synthesis stage reads,
``make rae_top`` builds the top again from synthesis; the rounds below
were therefore run outside ``make`` on T21's routed top, each with the
command of its Makefile stage (``CLOSURE_STEM``, ``CLOSURE_INPUT``,
``CLOSURE_CLOCKS``, 8 threads). The earlier rounds' databases were set
aside first.

1. First round, with one-cell diode guides (commit 54f6795)
===========================================================

The round took 60 minutes. It routed 1,387 nets again, 604 of them on
their input guides, as before; its first route attempt stopped on
DRT-1231 at ``u_builder.g_map[0].g_sat[3].doppler[5]/RESET_B`` as
before, and the second read 15,629, 1,799, 1,340, 289, 98, 43, 43, 2, 1,
1 and 0 violations. Its antenna passes found 90 nets (413 diodes) and 18
nets (469 diodes), and their routes came to no violation; 5 nets were left
over the antenna rule for the next round.

.. code-block:: text

   [INFO FLW-0980] routed rae_top after closure: func setup -0.492 ns (TNS -8.58), hold -0.434 ns (TNS -13.66), extracted

The hold figure is at ss: ``u_sprt3.env_tap[0]`` into
``u_builder.map_wr_data[31]`` (-0.434 ns) and ``u_sprt3.word[10]`` into
``u_sched.lane_phase[199]`` (-0.354 ns). The earlier first round, with
diode guide boxes, had read -0.472 ns and -0.206 ns.

2. Second round: new cells locked as unchanged (commits 69961bc, e0eab0f)
=========================================================================

The second round (``CLOSURE_CLOCKS`` 1) stopped twice in
``check_placement`` (DPL-0033, site alignment) on eight hold buffers of
its own hold repair, ``hold8009`` to ``hold8016``, the second time after
7,201 cells around the change had been freed and legalized again. The
database that the round wrote at the failure (commit e0eab0f writes one)
showed five of them off every row, over SRAM banks and a partition (for
example ``hold8011`` at 1,226.148, 643.339 um), and all eight with
placement status PLACED but locked through the legalizer. The closure kept
its unchanged cells by ``dbInst`` handle; the hold repair had removed hold
buffers of the same master (``dlygate4sd3_1``) and the new buffers had
taken their handles, so the closure took them for unchanged cells and
locked them where the repair had put them. A snap of changed cells to the
rows (commit 69961bc) moved none, since the eight were not among the
changed cells. Commit e0eab0f keeps the unchanged cells by name and drops
the snap.

With it the round made or resized 421 cells and routed 728 nets again (10
on their input guides). Its route read 1,875, 334, 313, 8 and 0
violations, and its antenna passes' routes came to none as well (487 to 0,
154 to 0):

.. code-block:: text

   [INFO FLW-0980] routed rae_top after closure: func setup -0.261 ns (TNS -2.11), hold 0.011 ns (TNS 0.00), extracted

3. Third round: no GRT-0703
===========================

The third round (``CLOSURE_CLOCKS`` 0) ran its setup repair on the second
round's guides without GRT-0703, which had stopped it on the guide boxes
of the earlier rounds. The repair went from 38 endpoints to 6 at -0.030
ns (4 buffers removed, 15 resized, 5 inserted), the hold repair added 21
buffers, 67 cells were new or resized and 112 nets routed again; its
route read 747, 66, 46 and 0 violations, and the antenna pass 35 and 0.
Its repair_design on extracted parasitics stopped on RSZ-3006 at
``res_req_bin[14]``, a net of an antenna buffer that the closure sets
dont_touch, and ran again on placement estimates.

.. code-block:: text

   [INFO FLW-0980] routed rae_top after closure: func setup -0.111 ns (TNS -0.63), hold 0.049 ns (TNS 0.00), extracted

The flow's finish then wrote ``6_final.*`` (3 minutes).

4. Whole sign-off run of T21
============================

``signoff run signoff/rae_top.toml -j 6 --record`` on the third round's
finished top (27 minutes): SIGNOFF FAIL, 28 checks passed, and slack,
clocks and electrical failed. DRC, LVS, antennas, IR, equivalence, RTL
match, structure, crossings, bench, coverage, mutants and gate-level
simulation passed. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.11563 ns (at least 0), u_sched.u_prefetch.prod_high[12]$_DFF_P_/Q to u_sched.u_prefetch.drift_w[18]$_DFF_P_/D; 12 of 18569 endpoints miss, by 0.6646 ns in all
   fail hold/func/tt_025C_1v80: -0.097748 ns (at least 0), u_builder.g_map[1].g_sat[13].doppler[5]$_DFF_PN0_/Q to u_builder.g_map[1].g_sat[12].doppler[5]$_DFF_PN0_/SCD; 35 of 18550 endpoints miss, by 1.54 ns in all
   fail port_skew/func/ss_100C_1v60/clk: 1.2941 ns (at most 0.5), u_result.u_queue.read_ptr[3]$_DFFE_PN0P_/CLK at 9.131, mean 7.837; 11 of 336 port registers over
   fail slew/func/tt_025C_1v80: 423.57 ps (at most 150), u_result.lookup_doppler[11]$_DFFE_PN0P_/CLK; 168 of 8972 pins over
   fail port_skew/func/tt_025C_1v80/clk: 0.73149 ns (at most 0.5), u_result.u_queue.read_ptr[3]$_DFFE_PN0P_/CLK at 5.109, mean 4.377; 11 of 336 port registers over
   fail slew/func/ss_100C_1v60: 8 pins over; worst u_sched.lane_gen[8]$_DFFE_PN0P_/Q 1.89 ns (at most 1.498), _35468_/A0 1.892 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_sched.lane_gen[8]$_DFFE_PN0P_/Q 146.7 fF (at most 115.4)

The shift mode repeats the hold, clock slew, slew and capacitance
failures. Read from the run's reports:

* Setup: the failing captures in ``u_sched`` (``drift_w``, ``ld_data``,
  ``sel_own``) are clocked about 7.0 ns after the clock port at ss, their
  launches about 8.15 ns, so each path loses 1.1 ns to skew; the data
  paths carry weak cells (a ``clkbuf_1`` with 10 loads at 1.1 ns, an
  ``or3_1`` at 1.2 ns).
* Hold at tt: the launch ``g_sat[13].doppler[5]`` is clocked at 2.52 ns
  through a chain of six ``clkbuf_2`` (``clkpad_331`` to ``clkpad_336``),
  its capture ``g_sat[12].doppler[5]`` at 5.68 ns through the delay
  buffers of the register tree. The hold repair had put five delay cells
  (2.9 ns at tt) on the path, enough at ss and ff, where the closure
  timed it (+0.049 ns), and 0.098 ns short at tt, which it did not time.
* Electrical: the third round's repair_design ran on placement estimates
  after RSZ-3006 (section 3), which do not show the routed load of
  ``u_sched.lane_gen[8]``.
* Clocks: the port registers and the clock pins over the slew limit are
  in ``u_result``; the closure's own count of port registers outside
  +/-0.40 ns of the mean fell from 260 to 15 over the first two rounds.

Each failing item has a row of its own in ``signoff/pending``; a sign-off
run of the slack, clocks and electrical groups with those rows in place
(``--only``, 8 minutes) read each group OPEN.

Commit 40d6eae makes the closure extract and time the typical corner as
well (``flow/common/closure_corners.tcl``), and hold the nets at
dont_touch cells through the repair_design on extracted parasitics.

5. Fourth round (commit e0eab0f), a trial
=========================================

A fourth round (``CLOSURE_CLOCKS`` 0, stem ``5_7_closure``), run on a copy
of the results folder, made or resized 5 cells and routed 11 nets again;
its setup repair ended at -0.023 ns on 10 endpoints. The copy lacked the
third round's reports, so the round found no route violation report to
take nets from (FLW-0946); the third round's route had ended at none.
Its route read 237, 31, 29, 16, 13, 13 and 0 violations:

.. code-block:: text

   [INFO FLW-0980] routed rae_top after closure: func setup -0.094 ns (TNS -0.12), hold -0.073 ns (TNS -0.83), extracted

It is not the top that is judged here, and the Makefile runs three rounds.

6. Fifth round (commit 40d6eae), a trial
========================================

A fifth round on the fourth round's database in the same copy, with the
closure of commit 40d6eae: the typical corner extracted and timed beside
the slow and fast ones, and 256 nets at dont_touch cells held through the
repair_design on extracted parasitics, which then ran to its end (7 cells
resized) instead of stopping on RSZ-3006. Its setup repair on extracted
parasitics stopped on RSZ-0074 (``u_sched.u_prefetch.prod_high[12]``:
the global route reaches 1 of the net's 3 pins) and ran again on
placement estimates, where it read +0.068 ns; its hold repair, now at all
three corners, added 74 buffers. 81 cells were new or resized and 173 nets
routed again; the route read 540, 118, 113, 20, 2, 2, 0 and 0 violations.

.. code-block:: text

   [INFO FLW-0980] routed rae_top after closure: func setup -0.090 ns (TNS -0.10), hold 0.050 ns (TNS 0.00), extracted

The hold figure now includes the typical corner. The setup repair judges
its changes on placement estimates whenever the global route of a net
that it touches misses pins, and each round's extracted setup then lands
0.1 to 0.16 ns below the repair's own figure; that, and the port-register
skew and clock-pin slew that only a round with the clock step can change,
are the closure's open causes.

The round's top, finished by the flow in the copy, was judged by a sign-off
run of the slack, clocks and electrical groups (``--only``, a copy of the
top's configuration with its database paths set to the copy; 7 minutes):
hold passed at every corner (+0.024 ns), and slew and capacitance passed;
setup failed at -0.095 ns on 2 endpoints (0.102 ns in all), on the path of
section 4, and the clocks group failed as on T21 (port-register skew 1.298
ns at ss, 423.6 ps of clock-pin slew at tt on 168 pins).

The 168 pins all lie below 18 ``clkskew`` buffers (``clkbuf_2``), each the
last of a chain that the second round's port-register step made for the
early pins of one leaf net, and each driving all of them, up to 18
registers (``clkskew_181``, the ``u_result.lookup_*`` registers). The
closure's clock slew plan runs before that step, so no round saw them.
Commit a2dfec8 makes the last buffer of each such chain a ``clkbuf_8``;
it has not been run. The late port register ``u_result.u_queue.read_ptr[3]``
(1.3 ns after the mean at ss) is among the 12 that the second round's
clock step found no earlier net for within 700 um.

7. Run E10: the engineering change on T21
=========================================

``make -o eco-cones eco`` at commit 0686ad1 on T21's finished top, with
the change's cones made at commit 54f6795 (the RTL, the patches and the
cone scripts are the same at both), then ``make eco-frozen-list`` and
``signoff run signoff/rae_top_eco.toml -j 6 --record``. Its first attempt,
at commit e0eab0f, stopped in the dead-gate sweep with ODB-0362 on
``antenna_buffer8230``, a buffer that the closure had set dont_touch and
that the change left without a load; commit 0686ad1 clears the flag
before it removes such a buffer.

The change made 411 cells of its cones and 584 new cells in all (5,351.4
um2), removed 137 dead gates and resized no frozen cell. Its setup repair
read -0.148 ns on its own extraction, its hold repair added 48 buffers,
its three antenna rounds left 3 nets over the rule and added 46 diodes,
and its route ended at no violation.

The whole sign-off run (27 minutes) is SIGNOFF FAIL: 27 checks pass, the
frozen check, DRC, LVS, equivalence, the patched bench, coverage, mutants
and gate-level simulation among them; clocks fail as on T21, and antenna,
slack and electrical were OPEN under the rows of run E9 that
``signoff/pending`` then held. Those rows are replaced by E10's:

.. code-block:: text

   fail nets: 3 nets break an antenna rule: _05051_ on met5 at u_builder.map_wr_data[28]$_DFFE_PN0P_/D (ratio 10463.83, at most 3486.68), net3524 on met2 at u_regs.accept_delta[20]$_DFF_PN0_/D (ratio 806.02, at most 400.00), eco__25276_ on met4 at eco__58756_/A (ratio 3850.87, at most 3304.16)
   fail setup/func/ss_100C_1v60: -0.36288 ns (at least 0), u_regs.addr_pin[8]$_DFF_PN0_/Q to u_regs.reg_rdata[0]$_DFFE_PN0P_/D; 21 of 18580 endpoints miss, by 2.17 ns in all
   fail hold/func/tt_025C_1v80: -0.12395 ns (at least 0), u_builder.g_map[1].g_sat[13].doppler[5]$_DFF_PN0_/Q to u_builder.g_map[1].g_sat[12].doppler[5]$_DFF_PN0_/SCD; 69 of 18560 endpoints miss, by 2.831 ns in all
   fail slew/func/ss_100C_1v60: 11 pins over; worst u_sched.lane_gen[8]$_DFFE_PN0P_/Q 1.936 ns (at most 1.498), _35468_/A0 1.937 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_sched.lane_gen[8]$_DFFE_PN0P_/Q 150.3 fF (at most 115.4), hold7666/X 119 fF (at most 100.7)

A sign-off run of the antenna, slack, clocks and electrical groups with
E10's rows in place (``--only``, 8 minutes) read each group OPEN.

The setup path is the change's own: the new read multiplexer of the
register file (``eco__39020_`` to ``eco__58917_``, 11.4 ns from the
address register to ``reg_rdata[0]``).

8. Run V2: the top's views from T21
===================================

``flow/common/views.sh`` with the environment of the Makefile's
``rae_top-views`` rule on T21's finished top (4 threads, 4 minutes): SPEF
and Liberty at ss, tt and ff, each in a session of its own corner with the
SRAMs' and the partition's Liberty of that corner, the abstract, the
netlist, the ``func`` SDC with ``scan_en`` and ``scan_mode`` held at 0 by
case analysis, the ``shift`` SDC with both held at 1, and the GDS. They
describe T21, which is not signed off.

9. Run F32: the project's own checks on T21's sign-off output
=============================================================

``make -k checks check-faults`` on the sign-off outputs of T21 and
partition C11:

.. code-block:: text

   PASS floorplan_rules: rae_corr
   PASS floorplan_rules: rae_top
   PASS scan_shift: 6 chains of rae_corr shift intact, longest 739 flops
   PASS scan_shift: 25 chains of rae_top shift intact, longest 1111 flops
   PASS control_x: rae_top outputs reg_ack, res_valid, seed_ready known in all 3012 cycles after reset
   FAIL flat_timing: setup slack -0.116 ns (TNS -0.665 ns) in func at ss_100C_1v60
   FAIL flat_timing: hold slack -0.098 ns (TNS -1.540 ns) in func at tt_025C_1v80
   FAIL flat_timing: hold slack -0.098 ns (TNS -1.540 ns) in shift at tt_025C_1v80
   FAIL idle_power: idle power is 22.38% of full load, above 15%
   PASS clock_tree: rae_top at ss_100C_1v60, every partition's port registers within 0.8 ns of the top registers facing them
   PASS ir_sum: worst VSS at 0.3158% of 1.80 V across rae_corr and rae_top, within 3.0%

Flat timing passes at ff in both modes and at ss in shift; its misses are
the top's own sign-off misses. Idle power: 10.538 mW in idle (9.875 mW of
it the clock network) against 47.096 mW at full load; the Verilator build
of the whole engine took 21 minutes. The clock-tree check passes at tt
and ff as well.

The planted faults: the clock-tree check failed on the partition's clock
nets cut from its parasitics and on u_corr3 clocked late, and the IR-sum
check on a drop of 3.39% planted in the partition. The flat-timing fault
was skipped, since its target depended on the flat-timing check, which
fails on T21; commit e650df7 judges it against a bar of -1.0 ns, which the
design meets, and run by itself (``make fault-flat-spef-units``) the
design passed that bar and the fault (the top's capacitance unit scaled
by 20) failed it at -105.0 ns of setup. The idle-power fault (the four
partitions' root clock gates held open) is judged against 25%: the design
read 22.38% and passed, and the fault read 37.07% and failed. All four
kinds of fault were caught; the make target ``check-faults`` itself
reported an error in this run only for the skipped flat-timing fault.

10. Run T22: ``make rae_top`` again
===================================

``make rae_top NUM_CORES=8`` at commit 54f6795 in a checkout and build
folder of their own, with partition C11's build copied in (its stamps
matched, so it was not rebuilt), while T21's rounds ran; its processes
were held (SIGSTOP) during T21's sign-off run, views and checks. Its
synthesis (8 minutes) wrote 47,908 cells, as T21's, but not the same
netlist: Yosys named and ordered the buffers of the output ports
differently (``scan_out[24]``'s buffer is ``_66688_`` in T21 and
``_66681_`` here). Its global route had T21's overflow of 9, and the
flow's repairs on it ended at -0.16 ns of setup and -0.01 ns of hold, as
T21's did. Its checkout was moved to commit a2dfec8 before its closure
stage began, so its rounds run that closure. The first round read
setup -1.690 ns and hold -0.523 ns before it, made or resized 2,976 cells
(8 slew buffers; 10 late port registers on 6 new branches, 43 without an
earlier net within 700 um, 69 clock buffers on 38 early leaf nets) and
routed 1,582 nets again, 598 on their input guides; its route stopped on
DRT-1231 in its first attempt, and its second read 16,238, 2,189, 1,774,
526, 301, 274, 213, 202, 189, 189, 149, 130, 130 and 121 violations in its
first 14 iterations, where T21's first round had come to none in 11. It
has no finished top at the end of this record.

11. Sixth round (commit a2dfec8, clock step on), a trial
=========================================================

A sixth round on the fifth's database in the same copy (``CLOSURE_CLOCKS``
1, 6 threads; its slew plan sees the extracted chains of earlier rounds):
18 clock drivers, the ``clkskew`` buffers among them, were sized to
``clkbuf_16``; the port-register step found no late register it could
move (12 without an earlier net within 700 um) and put 4 clock buffers on
3 early leaf nets; 25 cells were new or resized and 49 nets routed again,
and the route read 338, 16, 10 and 0 violations.

.. code-block:: text

   [INFO FLW-0980] routed rae_top after closure: func setup -0.054 ns (TNS -0.09), hold 0.050 ns (TNS 0.00), extracted

A sign-off run of the slack, clocks and electrical groups on its finished
top (``--only``, as in section 6): hold (+0.024 ns), electrical and the
clock-pin slew passed; setup failed at -0.057 ns on 4 endpoints (0.096 ns
in all, worst ``u_sched.u_prefetch.prod_low[8]`` into ``drift_w[18]``),
and the port-register skew of ``clk`` at 1.299 ns at ss and 0.735 ns at
tt, on the same 11 port registers.

Those 11 are the result queue's registers behind its control clock gate
(``u_result.u_queue.u_control_gate``). At tt the gate's clock comes through
the register tree's delay chain (``delaybuf_10`` to ``delaybuf_15``) and
three ``clkfar`` buffers to 4.98 ns, and the gate, ``clkslew_0`` and
``clkrelay_12`` bring ``read_ptr[3]`` to 5.36 ns against a mean of 4.38
ns. The port-register step moves a late register to an earlier net of its
own clock domain, and a gated net has none; the gate's own clock input
would have to move to an earlier tap. That is not done.
