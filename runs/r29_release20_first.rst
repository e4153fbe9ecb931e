..  ------------------------------------------------------------------
..  r29_release20_first.rst  First clean build of release 2.0
..  ------------------------------------------------------------------

======================================================
r29 Release 2.0, first clean build: axi_clk flop slew
======================================================

Run r29 is one ``make signoff THREADS=10 CORES=10`` from a clean
checkout of fd536c5 into an empty build folder, the first build of the
release 2.0 RTL (rings of three places a bank, L2 bank from the
address, L2 write skip). It took 124 minutes, about 95 of them to the
start of the sign-off run.

1 Result
========

The layout closed. Global routing ended with no overflow, detailed
routing with no violation, and sign-off passed slack, routing, DRC, LVS,
IR drop, power, equivalence and goals, with all four bench goals of the
release met. It failed on the clocks check at TT, on one flop:

.. code-block:: text

   fail slew/func/TT 84.516 ps (at most 60), axi_reset_out_n$_DFF_P_/CLK; 3 of 8475 pins over
   pass goals ... bench_group_confident_share 0.015 (at least 0.014)

The other failures were expected of this checkout. Its testbench was
still that of release 1.2 in the banks run (bench, coverage, mutants and
gatesim fail at cycle 552 there), and the committed views and recorded
figures were release 1.1's (rebuilt, record). Every own check passed:
scan shift through eight chains (1,316 cycles), check-clocks, check-cells,
four-state and the views check, each failing its bad cases.

2 Cause and fix
===============

The three axi_clk flops are driven by one BUFx4, axi_clk_flop_buffer,
that flow/cts.tcl places at their centre. They are axi_reset_out_n at
(185.6, 64.0) um, near its pin, and the AXI4-Lite reset synchronizer at
(69.6, 45.6) um, 115 um apart. The divider's gate drives that buffer and
the nine AXI4-Lite gate copies, which now spread from x = 129 to 189 um,
so the buffer's input slew was 131 ps at TT, and its 77 um wire to
axi_reset_out_n gave 84.5 ps there. The synchronizer flops had 63.8 ps.
In a TT session on r29's database a BUFx16f in its place gave 59.5 ps,
too close to the limit to serve.

flow/cts.tcl (9efe0af) now gives each group of axi_clk flops within
30 um its own buffer. On r29's placed database the tree stage then made
two buffers, and the placement estimate at TT gave 14.2 ps at
axi_reset_out_n and 18.3 ps at the synchronizer, against 78.6 ps and
54.5 ps from the same estimate with one buffer. Run r30 is the clean
build with the fix.

3 Figures
=========

The table below gives r29 against release 1.1's run r24.

==============================  ================  ================
Figure                          r24 (1.1)         r29 (2.0)
==============================  ================  ================
Cells at synthesis              49,148            59,153
Utilization at floorplan        52.0%             57.5%
Placed cells                    49,158            59,858
Final utilization               58.5%             66.0%
Global route WNS, TNS, hold     -195.8, -19.0 ns  -114.0, -10.7 ns
                                -60.5 ps          +0.4 ps
Global route overflow           0                 0
Extracted setup before the ECO  -72.2 ps          -19.2 ps
SLVT swaps of the ECO           869               182
Setup at SS (sign-off)          +14.0 ps          +14.5 ps
Hold (sign-off, worst)          +5.7 ps           +12.6 ps
core_clk insertion, skew        325.2, 63.3 ps    326.0, 55.8 ps
axi_clk insertion               321.3 ps          340.4 ps
Clock slew at TT, worst flop    under 60 ps       84.5 ps (fails)
Port skew (sign-off)            36.4 ps           33.7 ps
Hold cells, SLVT cells          6.44%, 3.33%      7.00%, 2.75%
Power, static drop              101.6 mW, 1.205%  105.3 mW, 1.183%
Wire, vias                      727,183 um        807,163 um, 985,031
Router markers                  0                 0
==============================  ================  ================

The r24 global-route row is that of run r28, which rebuilt release 1.1
equal to r24 at 12 threads. r24's figures are at 12 threads and r29's
at 10. The central band of r24's horizontal congestion map ran at 90 to
100%; r29's global route used 57.8% of M2 and 57.2% of M4 with no
overflow, and its congestion map was not drawn.
