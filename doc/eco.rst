.. ============================================================================
.. eco.rst -- truncated-test engineering change on the signed-off top
.. ============================================================================

===============================================
Balmhorn-RAE engineering change: truncated test
===============================================

.. sectnum::

Change
======

Road testing asked for a truncated test. A programmable dwell limit is added
to the register map, and a cell that is still undecided when its dwell count
reaches the limit is rejected. The change lies in the four SPRT updaters
(``rae_sprt``) and the register file (``rae_regs``). Outline, pins and the
four partition databases stay as they are, so the change is made as an ECO on
the routed top.

The register and the status bit that the change adds are listed below. The
Balmhorn-RAE interface specification gives them in full (sections "SPRT
update" and "Register port").

=======  ===============  ====  =====  ==================================================
Address  Name             Type  Reset  Function
=======  ===============  ====  =====  ==================================================
0x0009   DWELL_LIMIT      RW    0      [4:0] dwell limit, 0 turns the limit off
0x0004   STATUS bit 4     RC    0      ``truncated``, sticky, a cell was rejected at the
                                       limit
=======  ===============  ====  =====  ==================================================

A cell is rejected at the limit when, after its update, it is neither
accepted nor rejected, ``DWELL_LIMIT`` is not 0 and ``dwell' >= DWELL_LIMIT``.
It is written back as rejected and counted as a decision as before, and it
produces no result. With ``DWELL_LIMIT`` at its reset value of 0 the engine
behaves exactly as the frozen design.

Sources
=======

The frozen RTL, bench, model and documents are never edited for the change.
Each change is a patch in ``eco/``, and ``make eco-src`` applies the patches
for ``patch -p1`` to a copy in ``build/eco/src/`` and writes the bench cases
again from the patched model. The patches are listed below.

======================  ============================================================
Patch                   Content
======================  ============================================================
``rtl.patch``           ``rae_sprt``: limit compare beside the decision, forced
                        reject, registered ``truncated`` pulse. ``rae_regs``:
                        DWELL_LIMIT on the port's gated clock, STATUS bit 4.
                        ``rae_top``: connections
``tb.patch``            Bench operation ``OP_NOT_REPORTED``, model of the limit,
                        run ``truncate``, and the ``regs`` run moved off 0x0009
``interface.patch``     The SPRT rule, the register and the status bit
======================  ============================================================

The compare sits on ``new_dwell``, which already feeds the decision, so the
forced reject adds one gate level after the threshold compares. DWELL_LIMIT
is clocked by the register port's gated clock, which runs for every access,
so the change adds no clock gate. The new registers have an asynchronous
reset to 0, as every register of ``rae_regs`` has.

The ``truncate`` run of the top bench sets ACCEPT to 7,000, REJECT to 65,536,
LLR_OFFSET to 1,200 and DWELL_LIMIT to 2, then searches eight one-block
satellites, two of them real (PRN 12 in partition 1, PRN 24 in partition 2).
Partition 1 rejects every undecided cell at its second dwell (sample 9,207),
and PRN 12 is never reported although its signal would be accepted at the
third dwell. The limit is then written 0, so partition 2 passes its second
dwell and reports PRN 24 at its third. The run checks the STATUS bit before
the limit is reached, after it (set), and on the next read (clear), the
DECISIONS count of the epoch in which the rejects fall, and the result
records. The seven runs of the frozen bench pass on the patched RTL with
DWELL_LIMIT at 0. Their cases are written again by the patched model, so every
STATUS read in them also checks that bit 4 stays clear.

Database change
===============

The ECO starts from the top's routed database (``6_final.odb`` of the flow),
and the frozen RTL and flow scripts are left as they are, so ``make`` still
rebuilds that database. ``make eco`` runs the steps below in this order.

#. ``eco-synth`` synthesizes the patched copy with the top's own flow
   configuration (``flow/rae_top/config.mk``), only ``VERILOG_FILES`` being
   replaced.
#. ``eco/changed.tcl`` (Yosys) elaborates each unit that the patch touches
   from the frozen and from the patched sources, maps both to single-bit
   gates and compares them register by register (``equiv_simple`` and
   ``equiv_induct``). Every register and clock gate enable that a changed
   signal reaches is listed, with every register that only the patched unit
   has.
#. ``eco/cones.tcl`` (OpenROAD) reads the patched netlist and writes the
   fan-in cone of each listed register, down to registers, clock gates,
   macros, ports and ties, as a file of ECO commands.
#. ``eco/eco.tcl`` (OpenROAD) applies them to a copy of the routed database,
   as described below.
#. The flow's own report and GDS steps (``do-6_report``, ``do-gds``) write
   ``6_final.odb``, ``.def``, ``.v`` and ``.gds`` under ``build/eco/flow/``.

Register names match between the two syntheses, while gate and net names do
not. A cone gate is therefore made only where the frozen database has no net
of the same name, and only named nets that no change reaches are taken from
the database. Each changed register keeps its cell, and its D pin is moved
to the new cone. A new register takes a free spare flip-flop of the same
cell within 100 um, and its name, or else a new cell. The old cone is then
swept: a gate whose outputs drive nothing is removed, and its inputs are
tested in turn. Registers, clock gates, macros and spares are never
removed. Each removed gate is listed by name in the frozen exceptions of
the change's sign-off configuration.

A new cell is placed at the mean place of the cells that it shares a net
with, frozen cells counting four times. Nets of more than 16 pins, clock
and reset pins, and the nets that carry a new register's value are left
out, so that each new register sits with the logic of its D input and
DWELL_LIMIT does not pull a compare away from its updater. A new
register's clock pin goes to the leaf of its own clock tree with the
nearest register clock pin, and the register is moved beside that pin
when it lies more than 20 um away. Other new pins on a buffered net (the
reset tree) go to the branch whose driver is nearest. New loads on a
frozen net more than 50 um from its driver are moved behind a new buffer
beside the driver, so that the frozen net gains one short stub only.

The change is repaired on the global routes' estimate, since the top is
congested and the placement estimate read a fifth of the extracted load
on the longest new nets. The incremental global route is ended over the
placed change and started again before each of two rounds of design and
setup repair. Only nets driven by a new cell are repaired, and every
other frozen cell is do-not-touch meanwhile. Hold is repaired on
placement parasitics. Every frozen cell is LOCKED while the legalizer
runs, so only new cells move. Fill is removed first, the changed nets lose
their wires and are routed again between ``global_route
-start_incremental`` and ``-end_incremental`` followed by
``detailed_route``. The routed change is then extracted at the slow and
fast corners, each in a session of its own, and repaired on those
parasitics: slew and capacitance, setup and hold of the change, with the
frozen nets and cells do-not-touch and the moves that reconnect a frozen
net left out; a repair that stops on the extracted parasitics is repeated
on placement estimates, and the parasitics are read again. The cells that
these repairs add or resize are legalized and their nets routed again.
Each pin over the antenna ratio on a net that the change routed then gets
a diode beside it, with every other cell LOCKED, and those nets are routed
again. Fill is placed again last.

The registers that the change reaches are listed below, for each SPRT
updater (``u_sprt0`` to ``u_sprt3``) and for ``u_regs``.

==================================  ======  =====================================
Register                            Kind    Reason
==================================  ======  =====================================
``bank_wr_data[30]``                change  Rejected state bit of the written word
``lane_live_acc[5:0]``              change  A rejected cell is no longer live
``decided_live``                    change  The scheduler's live bit of the lane
``truncated``                       new     Pulse for the status bit
``u_regs.dwell_limit[4:0]``         new     DWELL_LIMIT
``u_regs.sticky[4]``                new     STATUS bit 4
``u_regs.reg_rdata[4:0]``           change  Read data of STATUS and DWELL_LIMIT
``u_regs.u_status_gate`` enable     change  The status clock also runs on a
                                            truncation
==================================  ======  =====================================

Note that ``bank_wr_data[29]`` (the accepted bit) is not reached, because an
accepted cell is never forced.

Hold on the new paths is repaired after global routing with buffers and the
flow's margin of 0.05 ns, and the buffers are legalized in the same way.
Setup is repaired only on the change's own cells and nets; a frozen path
that the change's new loads slow down (the core reset tree's arc into
``u_corr1/rst_n`` in run E8) is not repaired, because a repair would
resize or buffer frozen cells.

Targets and sign-off
====================

The make targets of the change are defined in ``flow/eco.mk`` and are listed
below. Each one runs the targets above it.

=========================  ==========================================================
Target                     Result
=========================  ==========================================================
``eco-src``                Patched copy and bench cases in ``build/eco/src/``
``eco-bench``              Top bench runs on the patched RTL (Verilator)
``eco-synth``              Netlist of the patched RTL, ``build/eco/synth/``
``eco-cones``              ``build/eco/changed.txt`` and ``build/eco/cones.tcl``
``eco``                    ECO database, DEF, netlist and GDS, ``build/eco/flow/``
``signoff-rae_top_eco``    Sign-off of the ECO
=========================  ==========================================================

The ECO is signed off by ``signoff/rae_top_eco.toml``. It includes the
specification's locked limits of the top unchanged, takes its design from
``designs/rae_top_eco.json``, which names the patched copy of the RTL and of
the bench, and names the ECO's netlist, database and GDS as its files. Its
modes, macros, port budgets, scan and crossings follow the frozen top's
configuration. The synthesized netlist of the patched RTL is the reference
of the equivalence check. The frozen table compares the ECO's layout with
the frozen top's routed database and keeps ports, pin shapes, pin order,
outline and the placement of every frozen cell, the four partitions
included. The spares that become registers, the fill and the removed dead
gates are the exceptions, with their reason.

Runs
====

The patches were first written against RTL V8 and its five-run bench. They
were made again against RTL V10, the seven-run bench with ``phase`` and
``sweep``, and the interface specification that refers phases to the
front-end count. As they stand they apply to RTL V15 (``patch --dry-run``
on V15's sources), and they have been through ``make eco`` on the RTL
V15 top of run T27 (runs E11 and E12; E12's log repeats every figure of
E11's) and a whole sign-off run of E12. The change removes 145 dead gates
there; the frozen table's exceptions name them.

The top's routed database did not exist yet when the change was prepared,
so the ECO was tried on the top's global-placement database
(``3_3_place_gp.odb``, before the flow's own design repair and clock tree),
where the routing steps do not run. The routing, hold repair and finishing
steps were tried on the routed partition instead. The runs are listed
below with the RTL version that they used.

=============================================  =========  ==========================================
Run                                            RTL        Result
=============================================  =========  ==========================================
``make eco-bench``                             V10        Eight runs pass, ``truncate`` included
``signoff --only lock,design,bench``           V10        PASS, 1 of 1, 14 of 14 and 12 of 12 items
``make eco-bench``                             V8         Six runs pass, ``truncate`` included
``signoff --only coverage``                    V8         PASS
``signoff --only mutants``                     V8         FAIL, 25 of 30 caught (26 needed),
                                                          control logic passes
``make eco-cones``                             V8         47 registers, 1 gate enable, 870 cone
                                                          cells
``eco.tcl`` on the top's ``3_3_place_gp.odb``  V8         See the next table
``signoff --early`` on that ECO database       V8         PASS: lock, placement (taps), sdc,
                                                          constrained, exceptions
Incremental route of one new buffer,           partition  0 violations, 0 antenna violations,
routed ``rae_corr``                                       16 min on two threads
Flow finish steps on that database             partition  ``6_final`` database, DEF, netlist,
                                                          SPEF and GDS written
=============================================  =========  ==========================================

On RTL V10 the eight runs take 29.5 s of simulation together in the
sign-off's bench check, under the 40 s that sign-off allows for all runs,
because gate simulation and mutants repeat them. The ``truncate`` run is
4.7 s of that. In
the mutant run on RTL V8 the five survivors lay in ``rae_corr_lane``,
``rae_lane_sched``, ``rae_reset_sync`` and ``rae_sync2``, none of which the
change touches.

The patched bench was also built on the frozen RTL V10 to see that it fails
without the change. The ``regs`` run then fails on DWELL_LIMIT reading 0, and
the ``truncate`` run fails on that read, on STATUS bit 4 staying clear and on
two results of PRN 12 that should have been rejected. With the compare in
``rae_sprt`` changed from ``>=`` to ``>``, the ``truncate`` run fails on the
same STATUS read and the same two results.

The trial on the placed top gave the figures below. The slack is from
placement parasitics with ideal clocks, at the 47 changed and new register
inputs, before and after the ECO on the same unrepaired database.

=================================  ===========  ===========
Figure                             Before       After
=================================  ===========  ===========
Registers changed or added         0            37 and 10
Cells added                        0            869
Spare flip-flops used              0            6
Dead gates removed                 0            294
Nets to route again                0            1,547
Worst setup slack at ECO inputs    -9.70 ns     -8.87 ns
Worst hold slack at ECO inputs     +0.25 ns     +0.28 ns
=================================  ===========  ===========

Design repair stopped with RSZ-3006 after two buffers on that database,
because a frozen net that still lacked the flow's own repair needed a buffer
in front of a frozen pin. On the routed database the frozen nets are already
repaired.

The change has since been applied to the routed top of run T27 (runs E11
and E12), and it is not signed off: E12's whole sign-off run is open on
setup, on one antenna net, on slew at ss and on the clock-pin slew of one
register at tt, each listed in ``signoff/pending``. The frozen check, DRC,
LVS, equivalence, hold and the record pass. The project's own
scan, four-state and flat timing checks have not been run on the change.
The figures of this section are those of the trial on the placed top, not
sign-off results.

Open items
==========

* The ten new registers are plain flip-flops (the spares are ``dfrtp_1``),
  so they are on no scan chain.
* The frozen table's exceptions must list the dead gates that the ECO
  removes, from ``build/eco/reports/removed.txt`` of the run on the routed
  top, or the placement item fails. The list names the 145 gates of runs
  E11 and E12; it is written again (``make eco-frozen-list``) whenever the
  change is applied to a new top.
* The trial on the placed top has not been repeated after RTL V8, so its
  figures above are those of RTL V8.
* On run T27 the change (runs E11 and E12) misses setup by 0.517 ns at
  ss on 86 of 18,569 endpoints (T27 without the change misses on 57), the
  worst its own dwell-limit compare from ``u_regs.dwell_limit[0]`` into
  ``u_sprt0.lane_live_acc[5]``, which its script read at -0.393 ns on its
  own extraction. It leaves 1 net over the antenna rule after its three
  antenna rounds (``net2545`` on met5), 2 pins over the slew limit at ss
  and T27's one clock pin over the clock-pin slew limit at tt.
* The change's hold repair times the slow and fast corners only; on T27
  its sign-off run passes hold in every corner (worst +0.047 ns).
