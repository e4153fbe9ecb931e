..  ------------------------------------------------------------------
..  r04_window24_cts.rst  Clock tree at 24 window entries
..  ------------------------------------------------------------------

=================================
r04 Clock tree, 24 window entries
=================================

The r03 placement went through the clock tree, with the macro clock pins
taken off the tree and hung on the register tree afterwards, and through
setup and hold repair at both corners.

.. code-block:: text

   sinks 6435  earliest 301.8 ps  latest 396.4 ps  mean 347.7 ps  skew 94.6 ps
   final |  28 |  2450 |  42 |  8 |  50 | +0.0% | -10.796 | ...
   hold cells 229.9 um2 of 7326.1 um2 (3.1%)
   SLVT cells 3644 of 52467 (6.9%)

After repair the WNS was -11.4 ps, the TNS -43 ps and the hold slack
+13.7 ps, with 2,253 hold buffers. The 24 macro clock pins arrived at 308
to 364 ps. The skew of 94.6 ps and the latest arrival of 396.4 ps miss the
targets of 80 and 350 ps. With the tap cells counted, 52,467 cells were
placed, and 46,239 without them.
