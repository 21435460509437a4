.. ============================================================================
.. c3_partition_first_route.rst -- first routed partition and its sign-off
.. ============================================================================

==========================================
Run C3: first routed partition (RTL V3)
==========================================

The partition was synthesized from RTL V2 with the 48-bit load record
(17,280 cells, 177,224 um2, 4,429 flip-flops, 38 clock gates) and laid out
on the outline derived in ``flow/rae_corr/config.mk``: 204,937 um2 with scan
cells at 52% gives a 627.8 um side, taken to 231 rows, 628.32 um. Global
route had no overflow (met1 66%, met4 17%) and +0.63 ns of setup at the slow
corner. Detailed routing ended with no violation.

The sign-off command was run on this layout by check group (runs
``rae_corr_timing_layout``, ``rae_corr_decks`` and ``rae_corr_logic``). The
figures are listed below.

==============================  ==============  ==============
Figure                          Slow (ss)       Fast (ff)
==============================  ==============  ==============
Setup slack, func               +3.30 ns        +5.18 ns
Hold slack, func                +0.013 ns       +0.048 ns
Setup slack, shift              +39.97 ns       +41.85 ns
Utilization, routed             59.6%
Router violations, DRC          0, 0
IR drop                         0.008% (fed at the met4 pins)
Power, workload                 4.97 mW
==============================  ==============  ==============

Slack, routing, antenna, grid, ir, power, drc, lvs, equiv, structure,
crossings and sdc passed. Two checks failed and stand in ``signoff/pending``:

* clocks: port skew 0.548 ns at ss against 0.3 ns. The ungated pin
  registers ``u_ctrl/ld_run_pin`` and ``root_enable`` were clocked at
  4.42 ns against a mean of 3.87 ns, because the tree builder had put 16
  delay buffers on the ungated branch to balance it against the three gate
  levels below the root gate. One leaf also had 211 ps of slew at tt
  against 150 ps.
* electrical: 156 pins over their slew limit after routing and antenna
  diodes (worst 1.88 ns on a dump-serializer net), 8 over capacitance, and
  8 scan ports without a port buffer.

The placed database also had 3,132 supply pins left unconnected, because
the flow joins new cells to the grid only at its final report. The fixes
(tree built with the ungated branch trimmed, a tighter leaf cluster,
repair after the last antenna pass, scan-port buffers and supply joins after
each stage) went into the next partition run together.
