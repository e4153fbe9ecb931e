..  ------------------------------------------------------------------
..  r13_full_pass.rst  First full pass to GDS and sign-off
..  ------------------------------------------------------------------

=======================================
r13 First full pass to GDS and sign-off
=======================================

The RTL of 87f384d was taken from the power grid through placement, the
clock tree, global and detailed routing, the ECO stage, fill and GDS with
the flow of r12 (density 0.60, one site of padding, a flat 0.25 global
route reduction), on 8 threads, and the whole sign-off was run on the
result. The layout picture is doc/images/vieste_vp_routed.png.

Global routing ended with no overflow. Its repair brought setup from
-113.8 ps to +0.03 ps, but after the hold repair and the incremental
route the estimate read -94.5 ps. Detailed routing took 46 minutes and
converged to no violation.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39474.     (first pass)
   [INFO DRT-0199]   Number of violations = 1048.      (fourth pass)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 704918 um.   Total number of vias = 808766.

Extraction of the routed database read -92.9 ps of setup slack (415
endpoints, TNS -16.7 ns), on slot 3's s2 window history and the L1 write
data, where long nets had been rewired. Resizing and buffering on the
extracted parasitics crashed the resizer (signal 11 in makeBufferedNet),
and a detailed route after resizing started over on every net (1.4
million markers in its first pass). The ECO stage therefore swaps cells
on paths within 10 ps of failing to their SLVT twins, which share the
layout. 2,327 cells took setup to +12.6 ps.

The first sign-off run found 40,380 router markers (18,035 of them M2
minimum area) and GDS wires missing, because the ECO database was
written after extraction, which drops the router's patches. The ECO now
writes a list of swaps that the finishing stage applies to the router's
database, and the second run found no router marker and passed LVS.

.. code-block:: text

   SIGNOFF FAIL vieste_vp (not signed off): 24 passed; failed: ir, drc,
   slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The result of the second run and of the project's own checks is given by
class in the table below.

===========  =====================================  =======================================
Class        Result                                 Cause
===========  =====================================  =======================================
Setup        +12.6 ps at SS                         met after the ECO
Hold         -4.5 ps at FF (func), -6.6 ps (shift)  one scan path, three AXI4-Lite inputs
Slew         179 pins over 320 ps at SS             long nets rewired after the last repair
DRC          201 markers in 55 of 273 windows       M6 pads and V7 of the power via stacks
LVS          pass                                   \-
Routing      no marker                              \-
IR drop      3.06% VDD, 2.56% VSS                   grid over the L1 register files
core_clk     latest 437.8 ps, skew 172.5 ps         L1 bank 2 macro pins clocked at 265 ps
axi_clk      latest 405.5 ps                        met (420 ps)
Hold cells   3.03% of cell area                     met
SLVT cells   8.07%                                  met
Utilization  56.8%                                  \-
Scan shift   8 chains, 1,057 cycles                 pass on the final netlist
===========  =====================================  =======================================

Power on the workload is 102.8 mW, of which 79.3 mW is macro power: the
specification's 24.8 mW and 54.5 mW that the macros' Liberty views give
for their clock pins. The DRC deck ran on a sample of 55 windows, so the
full count is higher. The SRAM timing views are typical only, so every
path through a macro is an estimate.
