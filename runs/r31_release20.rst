..  ------------------------------------------------------------------
..  r31_release20.rst  Release 2.0 built and signed off
..  ------------------------------------------------------------------

==========================================
r31 Release 2.0: clean build, SIGNOFF PASS
==========================================

Run r31 is one ``make signoff THREADS=10 CORES=10`` from a clean
checkout of c03acd8 into an empty build folder. It took about 125
minutes to the end of the own checks. Its stages up to the ECO gave the
same figures as run r30 (runs/r30_route_clock_slew.rst), as a build at
a fixed thread count should.

1 Result
========

Inside ``make signoff`` the sign-off run gave SIGNOFF FAIL with 28
checks passing and only rebuilt and record failing, because the
checkout still held release 1.1's views and figures. Every own check
passed and each failed its bad cases: scan shift through eight chains
of 1,059 or 1,060 flops (1,316 cycles), check-clocks, check-cells,
four-state in both release orders and the views check (models within
1.86 ps at SS and 2.63 ps at FF). The views were then committed (c8672e8) and, on the
same build, ``signoff run --record`` gave SIGNOFF PASS with 29 checks and
wrote runs/signoff.csv, and ``signoff run --release`` gave:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 452 s
   PASS  clocks       13 of 13 items passed, 598 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS vieste_vp: 30 passed; not applicable: frozen, antenna, levels, faults

The verdict lines are in runs/r31_signoff.txt, and the first lines of
the per-sink clock report in runs/r31_clock_sinks.txt.

The ECO's clock-slew step swapped one gate copy,
``u_training.ring_bank[3].entry[1].u_gate.u_icg_copy16``, to
ICGx5_ASAP7_75t_SL (78.2 ps at SS at its farthest register). Sign-off's
worst clock slew at TT is now 52.7 ps at that register, against 60.4 ps
in run r30.

The finish stage's retry rounds did not clear the router's marker of
run r30: after three rounds the router still reported one M2 spacing
marker between slew_net_0 and the obstruction of
u_l2_table.u_l2_bank2.u_value.u_macro at (122.243, 37.062) um.
Sign-off's routing check, which reads the routed layout itself, found 0
violations and 0 shorts, and its DRC passed on the windows that it ran.
The wire of slew_net_0 runs from the buffer down into the channel west
of that macro and back up, a detour that the global router chose for a
net with the ECO's 0.072 um spacing rule in the crowded band above the
macros. In a separate session on r31's final database, the same net
routed again without that rule left 0 markers in one round. The flow was
not changed, so that the release rebuilds from its commit as it was
built; the marker and that remedy stay open (doc/release.rst, section
4.4).

2 Figures
=========

The table below gives r31 beside release 1.1's run r24. Global-route
figures of r24 are those of run r28, which rebuilt it equal.

==============================  =====================  ==================
Figure                          r24 (1.1)              r31 (2.0)
==============================  =====================  ==================
Cells at synthesis              49,132                 59,137
Utilization at floorplan        52.0%                  57.5%
Logic cells at the end          49,158                 60,016
Final utilization               58.5%                  66.0%
Global route WNS, TNS           -195.8 ps, -19.0 ns    -83.0 ps, -5.0 ns
Global route hold               -60.5 ps               -39.4 ps
Global route overflow           0                      0
Extracted setup before the ECO  -72.2 ps               -68.8 ps
ECO swaps to SLVT               869                    268 for setup, 1
                                                       for clock slew, 1
                                                       for slew
Slew buffers                    \-                     1
Setup at SS (sign-off)          +14.0 ps               +12.9 ps
Hold, worst (sign-off)          +5.7 ps                +9.2 ps (FF, shift)
Worst slew at SS                315.7 ps               306.1 ps
Clock gates in the netlist      601                    896
core_clk insertion, latest      325.2 ps               341.9 ps
core_clk skew (check-clocks)    63.3 ps                62.1 ps
axi_clk insertion               321.3 ps               360.8 ps
Clock slew at TT (sign-off)     50.7 ps                52.7 ps
Port skew at SS (sign-off)      36.4 ps                16.6 ps core_clk,
                                                       37.9 ps axi_clk
Hold cells, SLVT cells          6.44%, 3.33%           7.20%, 2.99%
Power at TT, workload           101.6 mW               105.4 mW
Static drop, worse rail         1.205%                 1.186%
Wire                            727,183 um             808,980 um
Router markers (sign-off)       0                      0
==============================  =====================  ==================


Why they moved:

- Cells and utilization: the training rings add about 2,070 registers
  and their match logic (specification, section 10.3), in release 1.1's
  outline, which was sized for 52% at the start. The starting
  utilization of 57.5% and 61.5% after placement stand open in
  signoff/pending against the floorplan check's 60%.
- Clock tree: 8,432 core_clk flops against 6,360 give 896 clock gates
  in the netlist against 601 (834 copies added). The latest core_clk
  arrival is now a macro clock pin, 341.9 ps; the flops end at
  330.3 ps. axi_clk has two flop buffers (9efe0af), and its latest flop
  is axi_reset_out_n, 360.8 ps.
- Setup: the worst path is of the same kind as in 1.1, slot 3's S1
  address register into its S2 window history. The global-route slack
  was not analysed further; run r29, whose flow differed only in the
  axi_clk buffers, read -114.0 ps there, so these figures move by tens
  of ps with the start of the repair. After extraction 29 endpoints
  failed, and 268 swaps closed them, a third of 1.1's.
- Congestion: global routing ended with no gcell over capacity. In the
  horizontal map (doc/images/r31_congestion_horizontal.png) the band at
  90 to 100% reaches from about a fifth to three quarters of the width,
  wider than r24's central band, and its edges run at 80 to 90% where
  r24's ran at 60 to 80%.

The pictures in doc/images named r31_* and vieste_vp_routed.png were
drawn from this run's databases by ``make picture`` and ``make
pictures``.
