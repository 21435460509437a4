.. ============================================================================
.. eco.rst -- truncated-test engineering change on the signed-off top
.. ============================================================================

==============================================
Balmhorn-RAE engineering change: truncated test
==============================================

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
records. The five runs of the frozen bench pass unchanged on the patched RTL,
each with DWELL_LIMIT at 0.
