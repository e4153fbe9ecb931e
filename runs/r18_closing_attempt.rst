..  ------------------------------------------------------------------
..  r18_closing_attempt.rst  First clean run with gate copies
..  ------------------------------------------------------------------

===========================================
r18 First clean run with gate copies
===========================================

Run r18 is ``make signoff`` from a clean checkout of f143894 into an
empty build folder at 8 threads, the first clean run with the clock
gate copies of run r17 and its four fixes. The flow reached the GDS in
63 minutes with no router marker left. The views check then failed, so
``make signoff`` stopped before the sign-off command, which was run on
the same build by hand (``signoff run``, 8 cores).

1 Results
=========

The sign-off command passed 26 checks, DRC, LVS, IR drop, power and
clocks among them, and failed four, listed in the table below.

===========  ===============================================================
Check        Finding
===========  ===============================================================
slack        hold at FF -4.0 ps, one scan path (request_slot[2] s4_history
             to s2_window_history SI), in both modes
electrical   slew at SS over 320 ps on 13 pins of three nets, worst 383.7 ps
             on a register output with eleven loads
rebuilt      the committed models are release 1.0's
record       cell area, timed endpoints and wire length differ from r15's
===========  ===============================================================

The clock figures of the extracted database are given in the table
below (scripts/check_clocks.tcl, SS with the SDC's derate).

===========================  ===========  ===========
Figure                       r17          r18
===========================  ===========  ===========
core_clk latest sink         317.2 ps     334.7 ps
core_clk flops, max          317.2 ps     320.2 ps
core_clk skew                68.9 ps      77.8 ps
Macro clock pins             266.6-301.0  276.0-334.7
axi_clk latest flop          340.1 ps     348.3 ps
===========================  ===========  ===========

The latest sink is now the L1 bank 2 way 0 pair of macro clock pins,
37.7 ps after the flops' mean: at the tree it read 23.5 ps late, and the
tap correction of cts.tcl found no earlier trunk net within reach, so it
stayed. The skew target of 80 ps is met with 2.2 ps to spare. Setup is
+10.8 ps after 829 SLVT swaps (-88.7 ps before), shift hold and port
skew are met, and the power is 101.5 mW.

2 Causes and fixes
==================

- The views check compared the model's core_clk tree arcs with the
  core_clk registers only, while the arcs also reach the AXI4-Lite
  registers through the divider; those came 14 ps later (model
  304.23 ps, block 290.54 ps). The comparison now takes both clocks'
  registers (61c60f1), and passes on r18's views within 1.86 ps at SS
  and 2.11 ps at FF.
- The 20% margin of the last slew repair at global route (from
  2437b29) left more pins over the limit than 10% had (26 before the
  ECO against 7 in r17) and cost 110 ps of setup at global route. The
  20% margin moved to the first repair, ahead of the setup repair
  (c2101f6).
- The slew ECO never swapped a register driver, since it looked the
  driver up by the timer's name, which does not match a register's
  database name. Fixed in 61c60f1; on r18's routed database 8 pins
  stay over the limit instead of 13, on nets whose drivers have no
  faster twin of the same size.
- Hold misses of a few ps at FF follow the ECO's SLVT swaps. The ECO
  now gives a cell on a core_clk hold path its slower twin where setup
  allows (63a3f3b).
- The late L1 bank 2 way 0 pins come from the macro tap correction,
  which looked for an earlier trunk net within 40 um only. It may now
  take a net farther away, paying only the distance past the reach,
  with the tap buffer as a BUFx8 beside that net's driver (12d8e7c).
  From r18's placement the tree estimate of those pins goes from
  303.2 ps to between 270.4 and 279.5 ps.

A slew repair on the routed wiring (extraction, repair_design, an
incremental global route and a detailed route) was tried on r18's routed
database and stopped: the detailed route started over on every net with
2.5 million markers in its first pass, as the ECO of run r14 had.

Runs r19 (c2101f6, 6 threads), r20 (61c60f1) and r21 (63a3f3b) were
stopped during the flow when the next fix was ready, and recorded
nothing.
