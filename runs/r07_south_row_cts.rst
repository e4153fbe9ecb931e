..  ------------------------------------------------------------------
..  r07_south_row_cts.rst  L1 pairs to the middle, clock tree
..  ------------------------------------------------------------------

======================================
r07 L1 pairs to the middle, clock tree
======================================

Banks 2 and 3 now place their L1 pair west of their L2 pair, so the four
L1 pairs span x = 31 to 171 um, and placement repairs setup before
legalization. The netlist is still that of r03.

Global route after placement found 63 overflows (M2 4, M3 1, M4 19, M6
39). Before repair the WNS was -192.3 ps, and after it -50.8 ps with a TNS
of -2.2 ns, which is 4.1% of the period. The floorplan check passed, and
failed as it must on the rotated-macro case.

The clock tree reached 6,435 sinks between 300.5 and 407.8 ps, a skew of
107.3 ps. The core_clk pin lies 88 um from the root buffer, and the
divider's gate was hung on a leaf at 188.4 ps against its target of 90.6
ps, so the AXI4-Lite registers were clocked 97 ps late and the core_clk
to axi_clk hold check failed by 100 ps:

.. code-block:: text

   u_clock_divider.u_gate.u_icg/CLK  from clkbuf_leaf_4_core_clk  187.3 ps, target 90.6 ps
   final |  0 |  22 |  0 | +1.7% | -99.705 | -836.409 | s_axi_rdata[27]$_SDFFE_PP0P_/D

After repair the WNS was -3.0 ps, with hold cells at 3.1% of cell area
and SLVT at 3.1% of cells. The divider's gate needs a place on the trunk
near the root.
