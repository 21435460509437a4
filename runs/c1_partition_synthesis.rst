.. ============================================================================
.. c1_partition_synthesis.rst -- partition synthesis mapping trial
.. ============================================================================

====================================
Run C1: partition synthesis mapping
====================================

The first partition netlist (RTL V1, six lanes) was synthesized with three
ABC settings to choose the mapping before the outline was fixed. Timing is
OpenSTA at the slow corner with ideal clocks.

The results are compared in the table below.

==========================================  ======  ===========  =============
Setting                                     Cells   Area (um2)   Setup slack
==========================================  ======  ===========  =============
Stock script, stock adder map               16,286  190,150      +0.97 ns
Stock script, empty adder map               22,456  204,306      +5.4 ns
ABC_AREA = 1, -noabc, empty adder map       37,365  238,153      not timed
==========================================  ======  ===========  =============

The delay-mapping script needed a quarter more area than the stock one and
a side near 714 um with scan cells, which two stacked partitions and the
30 um channel can't fit beside the spine. The stock adder map built every
accumulator from ripple full adders, which left under 1 ns before wires.
The empty adder map was kept (``flow/rae_corr/config.mk``).

The run also showed that the lane's 16-bit accumulate was the partition's
critical path, which run C2 confirmed after placement.
