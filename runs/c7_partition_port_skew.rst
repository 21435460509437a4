.. ============================================================================
.. c7_partition_port_skew.rst -- run C7, partition port-register skew
.. ============================================================================

========================================
Run C7: partition port-register skew
========================================

Run C7 hardened ``rae_corr`` again on RTL V11 with a reworked step after
clock tree synthesis (``flow/rae_corr/clock_tree.tcl``, commit f3c3ef0).
Run C6 had failed one sign-off item, port-register skew in func at ss.

1. Cause
========

Sign-off measures each port register against the mean clock arrival of all
4,429 registers of the partition, not against the port registers' own mean.
The tree builder balances the root gate's tree with the 37 lane and dump
gates as its sinks, in steps of one delay buffer (0.22 to 0.37 ns at ss):

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 37 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 128 sinks.
   [INFO CTS-0036]  inserted 37 delay buffers

In C6 the dump output gate stood behind four of those buffers, so its 45
``dmp_*`` port registers were 0.50 ns after the mean. The lane gates, whose
state registers take ``rst_n`` and are port registers for that reason, lay
from 0.30 ns before the mean to 0.33 ns after it. The earlier trim covered
only the two ungated registers.

2. Fix
======

A gate whose port registers lie more than 0.15 ns from the mean of all
registers is moved to the tap of the root gate's tree that brings them
nearest the mean, no more than 100 um further away than its present driver,
in up to three passes. Every register stays behind its own gate. The
delay-buffer trim now covers the root gate's own register branch as well.

.. code-block:: text

   [INFO FLW-0940] pass 1: u_dump/u_output_gate/u_icg moved to delaybuf_9_clk, port registers from +0.521 to +0.222 ns against the mean
   [INFO FLW-0940] pass 2: u_dump/u_output_gate/u_icg moved to delaybuf_10_clk, port registers from +0.282 to -0.125 ns against the mean
   [INFO FLW-0934] delaybuf_12_clk removed, root branch registers now -0.027 ns from the mean

3. Figures
==========

The table compares the whole sign-off runs of C6 and C7.

=============================================  ==========================  ==========================
Figure                                         C6                          C7
=============================================  ==========================  ==========================
Port skew in func, ss / tt / ff                0.481 / 0.265 / 0.178 ns    0.209 / 0.141 / 0.118 ns
Port registers over 0.3 ns at ss               58 of 216                   0 of 216
Setup slack in func, ss / ff                   +1.275 / +4.665 ns          +1.605 / +4.802 ns
Hold slack, ss / ff                            +0.015 / +0.027 ns          +0.096 / +0.035 ns
Clock pin slew at tt                           113.95 ps                   115.83 ps
max_clock_tree_path, slow view, rise           3.743 ns                    3.813 ns
Placed cells                                   19,841                      19,528
Delay gates in the final netlist               764                         634
Routing, DRC, LVS, antennas                    clean                       clean
=============================================  ==========================  ==========================

The tree step inserts 634 hold buffers against 168 in C6, and the final
netlist still has 313 fewer cells. The whole-register skew at ss rose from
0.820 to 0.865 ns, which no limit holds. The build ran beside the main
build folder, and the partition's sign-off with ``--record`` is repeated
in the project's checkout (see ``runs.rst``), where the lock is compared.
