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
