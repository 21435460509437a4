.. ============================================================================
.. t13_t14_top_port_clocks.rst -- runs T13 and T14 of the top
.. ============================================================================

==========================================================
Runs T13 and T14: the top routed, its port-register clocks
==========================================================

1. Run T13 (commit e4cc67b, RTL V12, partition C6)
==================================================

T13 rebuilt the top from its placement with one change to the clock tree
step: the first pass of distant-sink buffers left tree buffers out, which
had put a buffer at every level of the register tree in run T12. After the
clock tree the flow's view met setup (+0.05 ns) with 976 hold buffers. The
global route left 91 overflow in the channel between the west partitions
(y 1,000 to 1,200 um), and its repairs ended at +0.38 ns setup and
-0.02 ns hold in the flow's view. The detailed router stopped after 64
iterations with 26 violations.

The whole sign-off run (``build/signoff_runs/t13_whole``) failed on these
items:

.. code-block:: text

   slack    setup/func/ss_100C_1v60 : -1.7422 ns, u_sample_sync.smp_valid$_DFF_PN0_/Q to
            u_sched.lane_slot[70]$_DFFE_PN0P_/D; 238 of 17910 endpoints miss
   slack    hold/func/ff_n40C_1v95 : -0.11726 ns; 30 of 17902 endpoints miss
   clocks   port_skew/func/ss_100C_1v60/clk : 2.2103 ns (at most 0.5),
            u_builder.g_map[1].g_sat[10].doppler[20]$_DFF_PN0_/CLK at 9.793, mean 7.583
   routing  shorts : 6 shorts: VSS to _04089_ on met5 at 419.980 1169.600 um, ...
   lvs      shorts : 2 shorts
   electrical  slew/func/ss_100C_1v60 : 87 pins over; worst wire925/A 5.564 ns
   antenna  nets : 700 nets break an antenna rule

The setup miss is not a logic depth problem. Its path runs through a
``nor2_4`` of 3.49 ns whose input net reads 5.0 ns of slew, on one of the
nets that the router left shorted to a met5 strap or to another net, so
the extracted net carries the other net's load. Structure, crossings,
macros, grid, IR and DRC passed, so their pending rows were removed.
``equiv`` and ``rtl`` could not run, since ``[[inserted]]`` named the
partitions' scan inputs as ports. With those pins held at 0 in func, where
no partition reads them, both pass (run ``t13_equiv``).

2. Port-register clocks
=======================

Sign-off measures each port register against the mean arrival of all the
top's own registers. In T13 the register port's pin registers were clocked
at 8.5 ns against a mean of 6.8 ns (placement parasitics, ss). They sit on
the tree builder's register tree (``clk_regs``), whose root the builder
matches to the partitions' insertion delay through a chain of 20 delay
buffers, and whose H-tree then adds 1.8 to 2.2 ns:

.. code-block:: text

   clk_regs                 clkbuf_regs_0_clk      out 6.40
   delaynet_113_clk         delaybuf_113_clk       out 6.09
   ...
   delaynet_94_clk          delaybuf_94_clk        out 0.97
   clk_buffered             clk_port_buffer        out 0.58

Commit f3c3ef0 changed the clock tree step in four ways, each tried on
T13's placement (a scratch build folder, four threads):

* the delay chain ahead of the register tree is trimmed until the tree's
  mean register arrival is within half a buffer of the partitions' (seven
  buffers, 1.63 ns to 0.0 ns after the target);
* the clock port buffers come ahead of the balance, since they moved the
  partitions' clock pins by 1.33 ns and the units' registers by 0.9 to
  1.5 ns, not by one amount;
* a node that clocks port registers is placed for those alone, a gate
  whose enable comes from a port drives its registers directly, and an
  early tap is taken with clock buffers at the node (0.22 ns each);
* leaf nets of port registers that still come early get clock buffers
  ahead of their driver.

The trials gave these spreads of the 340 port registers at ss with
placement parasitics, measured by a scratch script on
the trial database, or, for the last two, as the step itself reports them
(FLW-0976) before the hold repair:

=====================================================  ================
Trial                                                  Port registers
=====================================================  ================
T13's tree                                             5.27 to 8.59 ns
Trimmed chain                                          5.29 to 8.03 ns
Trimmed chain, balance by port registers               5.50 to 7.48 ns
Port buffers first, three balance passes               5.50 to 7.57 ns
Padded taps, 900 um reach, early leaf nets delayed     6.27 to 7.45 ns
The same with a 600 um reach                           6.12 to 7.76 ns
=====================================================  ================

None of the trials brings every port register within 0.5 ns of the mean:
the balance's wire estimates for distant taps miss by 0.3 to 0.5 ns, and
the seed word's gate in the builder has no early tap within reach of its
three buffer levels. T14 was started with the 900 um variant.

3. Run T14 (commit f3c3ef0, partition C7)
=========================================

T14 rebuilds the top from its floorplan on partition C7's views. Its
detailed route stage also runs the router-shorts step now in
``flow/rae_top/post_detail_route.tcl``: the signal nets of every short in
the router's report lose their wires and are routed again, in up to two
rounds.

Its clock tree step reported the port registers between 5.98 and 7.75 ns
against a mean of 6.51 ns for all the top's registers (placement
parasitics, before the hold repair), against 5.3 to 8.6 ns in T13. The
global route left 166 overflow and met setup and hold in the flow's view
after its repairs. The detailed router reached 11 violations. The
closure step after it then estimated -0.995 ns setup (40 endpoints) and
-0.143 ns hold, and its setup repair crashed in the incremental router's
pin access, before the routed database was written:

.. code-block:: text

   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    5# drt::FlexPA::genPatternsGC(...)
   Command terminated by signal 11
   Elapsed time: 47:50.09[h:]min:sec.

The closure repair was then left out of ``post_detail_route.tcl`` and the
route stage started again from T14's global route (run T14b).

4. Run T14b: the route stage again, without the closure repair
===============================================================

T14b ran the route stage again from T14's global route with the closure
repair left out. The detailed router ended with 11 violations. The
router-shorts step then routed again the signal nets of every short in
the router's report, and made them worse in both rounds, on the same three
nets (``net1401``, ``u_sched.u_prefetch.desc_step[4]`` and ``[6]``), shorted
to VDD and VSS straps and to a bank's met4 obstruction:

=================================  ==========
Step                               Violations
=================================  ==========
Detailed route                     11
Router-shorts step, round 1        23
Router-shorts step, round 2        35
=================================  ==========

The whole sign-off run of T14b was recorded (``--record``, commit
27e6ee4): 23 checks passed; ``slack``, ``clocks``, ``routing``, ``lvs``,
``antenna`` and ``electrical`` stayed open as for T13, and ``levels`` and
``record`` failed. The recorded figures are in ``runs/signoff.csv``:
setup -1.790 ns, hold -0.162 ns, cell area 616,332 um2, power 100.5 mW and
4.956 m of wire. The run's report was lost with the build folder before
the items' own figures and the causes of the two failures were read, so
this record gives none of them.

5. Changes for run T15
======================

The router-shorts step is gone from ``flow/rae_top/post_detail_route.tcl``,
which now only reports the routed top's estimated slacks. Timing is closed
in a stage of its own after the route (``flow/common/closure.tcl``, make
target ``rae_top-closure``), on the saved routed database:

* each corner is extracted in an OpenROAD session of its own with the
  kit's OpenRCX rules (max for slow, min for fast) and read back by corner,
  so the closure session never extracts into the database that it writes;
* where setup misses in mode ``func`` or hold misses in the flow's view,
  the fillers come out, an incremental global route starts from the saved
  guides, ``repair_timing`` runs, only new and resized cells are legalized
  (every other cell locked), every net of a changed cell loses its wires,
  the incremental route ends, and the detailed router, fillers and supply
  connections follow;
* a level that meets both is written unchanged.

The stage was tried on the routed partition with a trial hold margin of
0.3 ns (``CLOSURE_TRIAL_HOLD_MARGIN``, which no make target sets). Its
extracted slacks before the change equalled the partition's sign-off run
(setup +1.610 ns, hold +0.035 ns). The repair added 276 hold buffers and
resized or moved 3,331 cells in all; 6,587 nets were routed again and the
router ended with 0 violations, with setup +0.252 ns and hold +0.259 ns
afterwards (new nets on global-route estimates). The engineering change
(``eco/eco.tcl``) now routes under the same incremental global route.
