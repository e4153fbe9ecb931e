..  ------------------------------------------------------------------
..  r03_window24_place.rst  Placement at 24 window entries
..  ------------------------------------------------------------------

================================
r03 Placement, 24 window entries
================================

Commit 7c943d4 sets WINDOW_ENTRIES to 24 and writes both L1 ways at
training. Synthesis gave 47,971 cells and 6,411 flops. The floorplan
sized the core at 200.0 x 118.8 um for 52.0% starting utilization (5,898
um2 of cells and 6,461 um2 of macros), and placement kept 42,311 cells at
55.8%.

The placement report read a WNS of -232 ps and a TNS of -87.9 ns, all on
the training path into the L1 macros' write data, about 28 logic levels
from the T2 registers through the forwarding match, the tag compare and
both slots' updates:

.. code-block:: text

   u_l1_table.u_l1_bank3.u_way1.u_macro/wdata_in[37] 1160.00 1392.44 -232.44 (VIOLATED)

Density was high but legal: 10 um bins at most 100%, 90th percentile
87%, mean 58%. The global route estimate after placement found 13,362
overflows, 5,957 on M4, 4,581 on M6 and 2,737 on M2. The congestion is
horizontal and lies around the middle banks, where the macros block M1 to
M4 and leave M6 as the only horizontal layer across a cluster.

The T2 path is restructured in the RTL, and the macro arrangement is
redesigned from the congestion map. The clock tree went ahead on this
placement (r04).
