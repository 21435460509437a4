.. ============================================================================
.. f15_top_bench_profile.rst -- top testbench run time, profiled
.. ============================================================================

=============================================
Run F15: where the top testbench's time goes
=============================================

The top testbench's seven runs must take under 40 s together in Verilator.
The sign-off command's bench check read 32.5 s in run F8 and 92 to 103 s in
the CI runs F12 to F14. Nothing under ``rtl/``, ``tb/``, ``model/`` or
``tests/`` changed between F8 and F14, so the bench was timed again and
profiled at commit dbccacf, with the routing runs T17c and T18 on the
machine (load average 8 to 10).

The sign-off command's bench check, run alone (``--only bench``), gave these
wall times:

======== ============ ============
Run      First (s)    Second (s)
======== ============ ============
phase    19.0         18.2
sweep    21.8         21.4
resets   15.7         11.5
workload 12.6         11.6
switch   11.0         10.1
regs     2.6          2.6
idle     0.3          0.4
Total    83           76
======== ============ ============

The simulation runs at about 240 us of simulated time a second, and the
runs simulate 20.3 ms in all. The first 600 us of the workload run (45,000
core cycles) were counted with callgrind on a build made with the sign-off
command's own Verilator command line, 4.80 G instructions in all:

============================================================  ======
Part                                                          Share
============================================================  ======
Sequential and derived logic of the RTL (update phase)        43.6%
Finding which clock edges fired, 267 triggers, about 250 of
them gated clocks                                             26.4%
Combinational logic, mostly the clock gates' latches          12.5%
Resuming waiting processes, mostly the 12 SRAM port
processes of the sign-off command's SRAM models               13.4%
============================================================  ======

With the SRAM models' 1 ns hold and 3 ns read delays taken out of a scratch
copy of those models, the count fell to 3.48 G (27.5% less). The delays
also give each core cycle 3.44 simulation time steps. The testbench itself
takes at most 5%: the clock generators 1.5%, the port monitor 0.7%, and
two polling waits 2%. Ending those waits on their counters' events left
every output byte for byte the same and saved 2% of the instructions,
which is within the machine's load noise, so the bench is unchanged.

No run simulates past its own end condition by more than 50 samples. The
longest waits (0.24 to 0.90 ms) are for the next marked sample after a
stopped front end or a core reset alone, which those runs test.

Result
======

The run time is set by the frozen RTL's many gated clock domains and by the
sign-off command's SRAM models, not by the testbench, and it depends on the
machine's load (76 to 103 s here, 32.5 s in F8). The target of 40 s stays
open. Meeting it would take fewer clock-gate domains in the RTL or a
shorter workload, and neither is taken.

Weaknesses of the bench found on the way
========================================

None of these is fixed yet. Each stays listed until a run covers it.

* The checks of ``seed_ready``, ``res_valid`` and ``reg_ack`` during reset
  use a plain ``if``, so an unknown value would pass them in a four-state
  simulator.
* The SRAM model's warning for a write and a read of one address in one
  cycle is printed, not failed. No run printed it.
* The switch run ends with ``OP_END`` argument 1, so it does not check for
  missing results after the operation that checks those received up to
  epoch start 8,184.
* The 6.6665 ns half period rounds to 6.667 ns in the 1 ps time precision,
  so the core clock runs at 13.334 ns.
* The watchdog is one 8 ms limit for every run, so a hang in the 5.3 ms
  sweep run is caught only after 8 ms of simulated time.
* The sweep run's front-end reset 58 cycles into a load depends on the
  RTL's exact cycle timing.
