..  ------------------------------------------------------------------
..  r10_entry_buffer_cts.rst  Resynthesis, clock entry buffer, tree
..  ------------------------------------------------------------------

=======================================
r10 Clock entry buffer and SLVT tree
=======================================

The RTL of 87f384d was synthesized again (49,148 cells; core 201.7 x
118.8 um at 52.0%) and placed on the macro row of r07. Two runs between
r08 and this one decided the clock entry. Moving the divider's gate next
to the core_clk pin made things worse, because the tree builder then
needed 338 ps from the entry to the AXI4-Lite registers, so the gate stays
with its registers. What helped is a BUFx12 in the first rows above the
core_clk pin, put in after the tree, which takes the 88 um port wire off
the port's driving cell (18 fF at a 148 ps slew without it).

.. code-block:: text

   Total  3112543  1079037  34.67%  6 / 1 / 123
   sinks 6427  earliest 323.1 ps  latest 394.2 ps  mean 360.5 ps  skew 71.1 ps

Placement met setup at +1.7 ps with no setup repair, with 123 overflows
at global route after placement. After the tree and repair the WNS was
-1.5 ps, the hold slack +1.9 ps with 13 hold buffers, hold cells 2.7% of
cell area and SLVT 2.6% of cells. The skew over the flops and the 24
macro clock pins, 71.1 ps, now meets its target of 80 ps. The latest
arrival, 394.2 ps, and the mean, 360.5 ps, are still over 350 ps. The
divider's gate tapped the root net at 98.3 ps for a target of 73.3 ps.
Routing of this database was started.
