.. ============================================================================
.. t2_top_v9_placement.rst -- top placement with the restructured SPRT stage
.. ============================================================================

=================================================
Run T2: top placement with RTL V9 (SPRT stage)
=================================================

RTL V9 (commit 68b6083) restructures the SPRT updaters' decision stage that
run T1 found at fault. The top was synthesized from V9 (34,480 cells
including the partitions and SRAMs) and placed with the floorplan and hooks
of T1 (flow variant ``v9``), to judge the change at placement. Both
placements were then timed the same way: OpenROAD with placement
parasitics (the platform's wire RC), ideal clocks, the sign-off constraints
in mode ``func`` at the slow corner. Failing endpoints are grouped by unit
in the table below.

==========  ============================  ============================
Unit        T1, RTL V8: endpoints, worst  T2, RTL V9: endpoints, worst
==========  ============================  ============================
u_sprt0     254, -6.94 ns                 41, -2.35 ns
u_sprt1     289, -5.96 ns                 15, -1.19 ns
u_sprt2     290, -7.37 ns                 33, -0.89 ns
u_sprt3     250, -5.27 ns                 100, -1.78 ns
u_sched     1,344, -5.34 ns               1,313, -5.38 ns
u_result    15, -0.37 ns                  0
Total WNS   -7.37 ns                      -5.38 ns
Total TNS   not summed                    -3,209 ns
==========  ============================  ============================

The decision stage is no longer the top's problem. The scheduler now
leads: its load record and sample registers are shared by the four
partitions, so one register set sits mid-spine about 940 um from each
partition's pins, and the prefetch logic behind it is deep. The next RTL
change is a load record register per partition, placed at its pins,
followed by the prefetch path.

The T2 placement was not taken on to the clock tree or routing, and the
global-route congestion of run T1 is not addressed by it.
