--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -303,6 +303,9 @@
 * ``sum' = sum + delta``, saturated to 24 bits signed
 * ``dwell' = min(dwell + 1, 31)``
 * accepted if ``sum' >= ACCEPT``, else rejected if ``sum' <= -REJECT``, else undecided
+* an undecided cell is rejected instead if ``DWELL_LIMIT`` is not 0 and
+  ``dwell' >= DWELL_LIMIT`` (a truncated test). It produces no result and sets
+  the ``truncated`` status bit
 
 The word is written back with the current generation. A write to ACCEPT,
 REJECT or LLR while dumped cells are being decided applies to each of those
@@ -363,6 +366,7 @@
 0x0006   DECISIONS    RO    0x00000000   [15:0] decisions in the last complete common epoch
 0x0007   RELOAD_MAX   RW    0x00000000   [7:0] longest reload, cycles. A write clears it
 0x0008   RESULTS      RO    0x00000000   Results transferred, 32 bits, wraps
+0x0009   DWELL_LIMIT  RW    0x00000000   [4:0] ``DWELL_LIMIT``, dwell limit. 0 turns it off
 =======  ===========  ====  ===========  ==================================================
 
 STATUS has the following bits and ignores writes. Sticky bits are cleared by a
@@ -376,10 +380,15 @@
 1    ``sat_overflow``    sticky  More than 16 seeds in a batch
 2    ``block_overflow``  sticky  More than 256 blocks in a batch
 3    ``window_done``     sticky  No live block left in the window
+4    ``truncated``       sticky  A cell rejected at the dwell limit
 8    ``searching``       live    A window is being swept
 9    ``building``        live    A window map is being built
 ===  ==================  ======  ====================================================
 
+A write to DWELL_LIMIT applies from the next cell that the SPRT updaters
+decide, so a dump burst in progress during the write can be decided partly
+with the old limit and partly with the new one.
+
 DECISIONS is loaded at every sample taken with ``n = 0``, the one at which the
 common index starts included, with the count of decisions made by all four
 partitions since it was last loaded. RELOAD_MAX holds the longest
