.. ============================================================================
.. c2_partition_first_placement.rst -- partition V1 placement and clock tree
.. ============================================================================

==================================================
Run C2: partition first placement (RTL V1)
==================================================

The first partition netlist was placed on a 647.36 um square and taken
through the clock tree. Timing-driven global placement started from
-6.6 ns (before repair) and detailed placement ended at +0.23 ns with ideal
clocks, 54% utilization. After the clock tree the slow corner read
-0.39 ns WNS and -3.61 ns TNS. The worst path, from the flow's report:

.. code-block:: text

   g_lane[5].u_lane/line[0]$_DFFE_PP_/CLK (sdfxtp_1)        0.00
   g_lane[5].u_lane/_2512_/X (mux2_2)                        1.93
   g_lane[5].u_lane/_2999_/COUT (fa_1) ... 4 full adders     6.49
   ... half adders and a211o, bits 5 to 15                   11.62
   g_lane[5].u_lane/accumulator_q[15]$_DFF_P_/D              12.23
   data required time                                        12.46

The cause was in the RTL, not the flow: each lane added a sign-extended
5-bit product into a 16-bit accumulator in one cycle, with the first-sample
mux in front, although a sample arrives only every 18.3 cycles. The lanes
were pipelined (RTL V2): the wipe-off products are registered, and each
accumulator and the carrier phase are added in segments with registered
carries over four edges per sample. No timing exception was needed.

The table below compares the two netlists with the same synthesis script
at the slow corner, ideal clocks.

===============================  ===========  ===========
Figure                           V1           V2
===============================  ===========  ===========
Worst register-to-register path  10.70 ns     5.81 ns
Cells                            17,136       16,269
Flip-flops                       4,358        4,447
Clock gates                      26           38
===============================  ===========  ===========

The outline was then derived again from the V2 area (run C3).
