.. ============================================================================
.. index.rst -- list of the project's documents
.. ============================================================================

======================
Balmhorn-RAE documents
======================

Balmhorn-RAE is the satellite reacquisition engine of a dead-reckoning GNSS
receiver, built in sky130hd at 75 MHz. Its documents are the following.

* `Balmhorn-RAE specification <plan.rst>`_: design, floorplan,
  clocking, power, scan, budgets and sign-off
* `Balmhorn-RAE interface specification <interface.rst>`_: ports, formats,
  registers and the arithmetic of every observable value
* `Balmhorn-RAE integration notes <integration.rst>`_: views, clocks, budgets,
  power and scan for the chip
* `Balmhorn-RAE design review <design_review.rst>`_: review findings and what
  covers each
