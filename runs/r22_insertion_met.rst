..  ------------------------------------------------------------------
..  r22_insertion_met.rst  Clean run with the insertion met, two slew pins
..  ------------------------------------------------------------------

=====================================================
r22 Clean run with the insertion met, two slew pins
=====================================================

Run r22 is ``make signoff THREADS=12 CORES=12`` from a clean checkout of
12d8e7c into an empty build folder, the first clean run with all of run
r18's fixes. The flow reached the GDS in 67 minutes, and the views check
passed. The sign-off command's run was cut off before its end, when the
machine's session ended, so its verdict and the own checks were not
read; the checks that had reported by then are listed below. Its build
folder was lost with the session. The closing run r23 rebuilt the same
commit's stages at the same thread count before its ECO (section 3).

1 Flow
======

=====================================  ============================
Figure                                 r22
=====================================  ============================
Setup after the tree (placement RC)    +1.2 ps
Hold cells after the tree              2.3% of cell area
Setup at global route                  \-195.8 ps (TNS \-19.0 ns)
Hold at global route (both corners)    \-60.5 ps
Router markers                         0
Setup before the ECO (extracted)       \-72.2 ps
Setup after the ECO                    +14.1 ps (869 SLVT swaps)
Hold swaps of the ECO                  3 cells to a slower twin
Pins over the slew limit after ECO     2 (407.8 ps and 372.2 ps)
Placed cells                           49,156
Views check                            pass, models within 2.19 ps
                                       at SS and 2.09 ps at FF
=====================================  ============================

The two slew pins are each the single load of a net driven by an
OR4x1, already SLVT, whose detailed route came longer than its global
route. No faster twin of that size exists, so the ECO's threshold-voltage
swaps could not reach them.

2 Sign-off, as far as it ran
============================

Lock, placement, size, structure, grid, crossings, design, bench, equiv,
coverage, macros, parasitics, slack (hold met at every corner in both
modes), corners, lvs, power and rtl passed. Electrical failed on the two
slew pins, and rebuilt failed because the committed views were still
release 1.0's. Record was not reached.

3 Clocks
========

The clock figures of r22's extracted database are given in the table
below (scripts/check_clocks.tcl, SS with the SDC's derate). The trunk
arrivals are the outputs of the entry buffer, the root buffer and the
first tree level (flow/clock_report.tcl).

===========================  ===========  ===========
Figure                       r15          r22
===========================  ===========  ===========
core_clk latest sink         440.8 ps     325.2 ps
core_clk flops, mean         408.1 ps     301.4 ps
core_clk flops, range        370.4-440.8  261.9-325.2
core_clk skew                73.0 ps      63.3 ps
Macro clock pins             367.8-425.9  272.2-319.6
axi_clk latest flop          398.9 ps     321.3 ps
Entry buffer out             74.7 ps      76.5 ps
Root buffer out              152.0 ps     113.5 ps
First tree level             191.0 ps     148.2 ps
Port net                     \-           53.5 um (40.5 um on M6/M7)
Clock gates                  46           601
Tree and tap buffers         925          217
Delay buffers (delaybuf)     39           4
Dummy loads                  593          12
Clock cell area              275.1 um2    234.1 um2
===========================  ===========  ===========

The core_clk insertion of 350 ps is met with 24.8 ps to spare.

4 Fixes
=======

A load still over the limit after the swaps now gets a buffer halfway
along its net (e3b681f): flow/eco.tcl names the net, its loads and the
point, and flow/finish.tcl inserts a BUFx4, legalizes it among locked
cells, puts the fill back, takes the wires off the two nets and routes
them from an incremental global route. A slew repair on the whole routed
database had started the detailed route over on every net (runs r13,
r14 and r18); this one changes two nets and reads no extraction in its
session. Where the router stops on a pin with no access point
(DRT-1231), that pin's net loses its wires too and the route is tried
again.

r22's stages up to the detailed route were rebuilt from 12d8e7c at 12
threads in a new build folder, with the same figures (setup +1.20 ps
after the tree; -195.79 ps, TNS -19.03 ns and hold -60.45 ps at global
route; no router marker). On that routed database the ECO of e3b681f
gave:

- two buffers, on nets _12166_ and _14697_; one retry after DRT-1231 at
  the SE pin of u_window.entry_pc[56] (net13672); no router marker,
- no pin over the slew limit, worst 315.7 ps against 320 ps,
- setup +14.04 ps in the finish report,
- a views check that passed (models within 2.20 ps at SS and 2.09 ps at
  FF).

The sign-off command on that build (run from an unversioned copy, so
lock had nothing to compare) passed placement, size, structure, design,
lvs, equiv, grid, crossings, parasitics, electrical, slack, corners,
rtl, power, coverage, macros, bench and ir, failed rebuilt (release
1.0's views) and failed routing: slew_net_0 ran 0.024 um beside the
0.12 um M5 wire of clock_entry, where the LEF's spacing table asks
0.072 um next to a wire of that width, and the router had reported no
marker. It was stopped there, before drc, clocks and record. Every net
that the ECO routes again now carries a rule of 0.072 um spacing on M4
to M7 (1ca70cc). Run r23, a clean run of e3b681f started before this
was found, was stopped at global route.
