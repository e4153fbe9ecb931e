..  ------------------------------------------------------------------
..  r08_t2_path_place.rst  Shorter training path on the macro row
..  ------------------------------------------------------------------

==========================================
r08 Shorter training path on the macro row
==========================================

The RTL of commit 87f384d, whose training unit makes the forwarding match
in T1 and evaluates slot 1's update beside slot 0's, was synthesized and
placed on the floorplan of r07 (the flow as committed in b1445b1, apart
from the divider's gate move). A zero-wire timing of the synthesized
netlist had shortened the T2 path from 21 to 16 cells.

.. code-block:: text

   Design area 13075 um^2 55% utilization.
   worst slack max 3.74
   tns max 0.00

Placement met setup with no setup repair, against -192.3 ps before repair
on the old RTL in the same flow. After the clock tree and repair:

.. code-block:: text

   sinks 6427  earliest 306.0 ps  latest 402.8 ps  mean 369.7 ps  skew 96.8 ps
   worst slack max -0.50
   worst slack min -35.61
   hold cells 203.6 um2 of 7071.3 um2 (2.9%)
   SLVT cells 1218 of 47204 (2.6%)

The only failing paths after the clock tree are the AXI4-Lite read data,
setup by 0.5 ps and hold by 35.6 ps, from the axi_clk registers to the
core_clk counters and back, where the two trees meet. The core_clk skew
of 96.8 ps and latest arrival of 402.8 ps still miss their targets, and
the L1 macro clock pins spread over about 100 ps. The tree, not the
logic, now sets the margin. No route was made of this database.
