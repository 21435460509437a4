.. ============================================================================
.. p1_idle_power_synthesized.rst -- idle power on the first netlists
.. ============================================================================

=================================================
Run P1: idle power on the synthesized netlists
=================================================

The idle-power limit rests on the clock gates, so it was measured on the
first synthesized netlists as soon as both existed: the top (RTL V8, 34,028
standard cells) with four copies of the partition (RTL V3, 17,280 cells),
103,148 standard cells in all. ``scripts/idle_power.py`` simulated the top
testbench's ``+test=idle`` and ``+test=workload`` runs on these netlists in
Verilator with SAIF output, set every pin's activity, and read
standard-cell power with OpenROAD at the typical corner, SRAM macros left
out. Every pin received activity in both runs.

The script's lines:

.. code-block:: text

   idle run: 4 s, window 25079.1 to 122829.5 ns
   workload run: 522 s, window 2000614.7 to 3000601.3 ns
   FIGURE idle_power_mw 0.786
     sequential 0.515, combinational 0.012, clock 0.258 mW
   FIGURE workload_power_mw 15.910
     sequential 12.475, combinational 1.140, clock 2.299 mW
   FIGURE idle_power_pct 4.94
   PASS idle_power: idle 0.786 mW is 4.94% of full load 15.910 mW

The ratio is 4.94% against the specification's 15%. In idle the partitions'
root gates are shut, so the remaining power is the sample synchronizer and
its broadcast registers, the root-gate enables and the seed and register
pin registers, which the plan allowed for.

This is an estimate: the netlists carry no parasitics and no clock tree,
and the scan flops are not yet swapped in. The specified measurement on the
final netlists with extracted parasitics (``make check-idle-power``) has not
been run. The Verilator build of the whole engine took 33 minutes.
