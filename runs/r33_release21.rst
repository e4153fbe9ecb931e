..  ------------------------------------------------------------------
..  r33_release21.rst  Release 2.1 built, one goal open
..  ------------------------------------------------------------------

==============================================
r32 and r33 Release 2.1: built, SIGNOFF OPEN
==============================================

Run r32 is one ``make gds views THREADS=10 CORES=10`` from a clean
checkout of 5d8a84b into an empty build folder, the first build of
release 2.1 (predecessor gap, L1 ageing, SRAM check derate). Run r33
redid the ECO stage onward in the same folder with f40e0d4, whose flow
differs from 5d8a84b's only in flow/eco.tcl.

1 Result
========

Sign-off of r32 passed every check but slack, rebuilt (the views were
still release 2.0's), goals and record. Setup missed by 1.3 ps at SS on
two endpoints:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 230 s
           fail setup/func/SS: -0.001307 ns (at least 0), u_l1_table.u_l1_bank0.u_way0.u_macro/rdata_out[46]
           to u_l1_table.u_l1_bank3.u_way1.u_macro/wdata_in[52]; 2 of 19050 endpoints miss, by 0.001497 ns in all

Both paths run from an L1 read through the T2 update to an L1 write data
pin, and every cell on them was already SLVT, so the ECO's setup rounds
stopped with 6 endpoints inside their 10 ps margin. A later write clock
is the remaining remedy. Each L1 macro clock pin has a tap buffer of its
own, and the write pins of these macros had 47 to 57 ps of hold at FF.
f40e0d4 adds an ECO step that gives such a tap its LVT twin while the
macro keeps 10 ps of hold at FF and the pin's clock stays within 340 ps
and 70 ps of slew at SS. In r33 it took three taps:

.. code-block:: text

   eco: tap clock_tap_15_buffer to BUFx4_ASAP7_75t_L for u_l1_table.u_l1_bank3.u_way1.u_macro/wdata_in[52], hold 47.1 ps, clock 298.7 ps, slew 66.3 ps
   eco: tap clock_tap_11_buffer to BUFx8_ASAP7_75t_L for u_l1_table.u_l1_bank2.u_way1.u_macro/wdata_in[2], hold 54.8 ps, clock 287.7 ps, slew 64.4 ps
   eco: tap clock_tap_13_buffer to BUFx4_ASAP7_75t_L for u_l1_table.u_l1_bank3.u_way0.u_macro/wdata_in[47], hold 56.8 ps, clock 298.9 ps, slew 66.4 ps

With the views of r33 committed, ``signoff run --record`` gave SIGNOFF
OPEN with 28 checks passed and one open item, the grouped confident
share (runs/r33_signoff.txt). Every own check passed and failed its bad
cases: scan shift through eight chains (1,325 cycles), check-clocks,
check-cells, four-state in both release orders and the views check
(models within 1.60 ps at SS and 1.43 ps at FF). The LEF is byte-equal
to release 2.0's. ``signoff run --release`` was not run, since it cannot
pass with an open item.

The grouped confident share is 0.0079 against the goal of 0.014, as the
model predicted (specification, section 11.1). It stands in
signoff/pending.

The global-route hold of -122.4 ps is the flow's own figure with both
corners loaded, where the axi_clk source latency takes the slow
corner's delays and the AXI4-Lite read data registers show hold misses
that sign-off's fast corner does not have (+11.0 ps at the end). Its
hold repair found 4,514 endpoints within its margin and inserted 14
buffers.

2 Figures
=========

The table below gives r32 and r33 beside release 2.0's run r31.

==============================  =====================  =====================  ==================
Figure                          r31 (2.0)              r32                    r33 (2.1)
==============================  =====================  =====================  ==================
Cells at synthesis              59,137                 59,684                 59,684
Utilization at floorplan        57.5%                  57.9%                  57.9%
Utilization after placement     61.5%                  62.0%                  62.0%
Global route WNS, TNS           -83.0 ps, -5.0 ns      -208.6 ps, -61.4 ns    as r32
Global route overflow           0                      0                      0
Extracted setup before the ECO  -68.8 ps               -88.7 ps               -88.7 ps
ECO swaps to SLVT for setup     268                    2,089                  2,089
Macro clock taps to LVT         \-                     \-                     3
Setup at SS (sign-off)          +12.9 ps               -1.3 ps                +7.6 ps
Hold (sign-off)                 +9.2 ps                +11.0 ps               +11.0 ps
Worst slew at SS (sign-off)     306.1 ps               \-                     319.7 ps
core_clk insertion, latest      341.9 ps               332.4 ps               332.4 ps
core_clk skew                   62.1 ps                58.5 ps                58.5 ps
axi_clk insertion               360.8 ps               385.4 ps               385.4 ps
Clock slew at TT                52.7 ps                \-                     47.3 ps
Logic cells                     60,016                 61,187                 61,187
Hold cells, SLVT cells          7.20%, 2.99%           7.58%, 5.76%           7.58%, 5.76%
Power, static drop              105.4 mW, 1.186%       105.7 mW               105.7 mW, 1.187%
Wire                            808,980 um             820,660 um             820,660 um
==============================  =====================  =====================  ==================

The pictures of r33 are doc/images/vieste_vp_routed.png and the r33_*
files beside it (clock tree, units, congestion by direction, crops at
the core_clk entry and slot 0). No gcell of its global route is over
capacity.

3 Rebuild
=========

Run r35 was one clean ``make signoff THREADS=10 CORES=10`` of 9cf4d9e,
whose flow inputs equal f40e0d4's, from an empty build folder. It gave
r32's global route to the last digit (-208.62 ps, -61.4 ns, hold
-122.42 ps), the ECO stage's macro clock taps, and r33's final figures,
setup +7.64 ps among them. Its sign-off run gave the verdict below, and
every own check passed.

.. code-block:: text

   OPEN  goals        5 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN vieste_vp (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults

The record check compares the run with runs/signoff.csv of r33, so
release 2.1 rebuilds from its commit in one command. The earlier
attempt r34 was stopped after global route, where it equalled r32.
