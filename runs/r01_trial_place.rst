..  ------------------------------------------------------------------
..  r01_trial_place.rst  First trial placement at 16 window entries
..  ------------------------------------------------------------------

======================================
r01 Trial placement, 16 window entries
======================================

The first full-size RTL (commit 955eca8, WINDOW_ENTRIES 16) was
synthesized and placed on the first floorplan: four bank clusters across
the middle, L2 macros north and L1 ways south.

Synthesis gave 41,489 cells, of which 5,452 flops and 11,567 buffers
inserted by ABC, and 5,430 um2 of cell area. Placement kept 36,362 cells
besides the taps. The flow's report read a WNS of -352.7 ps and a TNS of
-147.7 ns, dominated by scan_en, whose net had no buffer tree yet:

.. code-block:: text

   rsp0_value[0]$_SDFF_PN0_/SE    320.00 48748.49 -48428.49 (VIOLATED)

Timed again with scan_en held by case analysis, the design had 99
failing endpoints. The worst were the hit counters behind the L2 tag
compare and the training writes into the L1 macros:

.. code-block:: text

   confident[31]$_SDFF_PN0_/D                       1167.79 1279.14 -111.35 (VIOLATED)
   u_l1_table.u_l1_bank1.u_way0.u_macro/waddr_in[0] 1160.00 1181.32  -21.32 (VIOLATED)

Three changes followed. The counters now register each edge's counts and
add them one edge later, with the pending counts added back at the read,
so the visible counts are unchanged. Training writes both ways of an L1
set, so the write enable and address no longer wait for the tag compare.
The flow buffers scan_en during repair. The cell count, well short of the
planned 48,000, set WINDOW_ENTRIES to 24 (run r03).
