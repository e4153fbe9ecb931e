..  ------------------------------------------------------------------
..  r24_closing_run.rst  Closing run of release 1.1
..  ------------------------------------------------------------------

==================================
r24 Closing run of release 1.1
==================================

Run r24 is ``make signoff THREADS=12 CORES=12`` from a clean checkout of
1ca70cc into an empty build folder. The flow reached the GDS in 73
minutes and the whole target took 105 minutes. The views check passed.
The sign-off run inside the target failed only rebuilt (release 1.0's
views were committed) and record (release 1.0's figures), and every own
check passed: scan-shift (8 chains), check-clocks, check-cells,
fourstate and the views check, each with its bad cases failing as they
must. The r24 views were then committed (ce58c07), ``signoff run
--record`` on the same build gave SIGNOFF PASS with 29 checks (figures
in runs/signoff.csv, 118d97a), and ``signoff run --release`` gave
SIGNOFF PASS with 30 checks (runs/r24_signoff.txt).

Every stage up to the detailed route gave the figures of run r22, and
the ECO the figures of the trial on r22's rebuilt database
(runs/r22_insertion_met.rst, section 4): 869 SLVT swaps for setup, 3
slower twins for hold, two slew buffers, one retry after DRT-1231.

1 Results
=========

=================================  ==========================================
Figure                             r24
=================================  ==========================================
Setup at SS                        +14.0 ps (sign-off)
Hold at FF                         +5.7 ps (sign-off, both modes)
Slew                               no pin over 320 ps, worst 315.7 ps
core_clk insertion                 325.2 ps latest, 301.4 ps mean (flops)
core_clk skew, flops and macros    63.3 ps (check_clocks), 58.1 ps (sign-off)
axi_clk insertion                  321.3 ps
Macro clock pins                   272.2 to 319.5 ps
Port skew                          36.4 ps (sign-off)
Clock slew                         50.7 ps (sign-off)
Clock power                        4.08 mW of 101.6 mW
Static drop                        1.205% (8.4 mV)
Placed cells                       49,158, cell area 7,516.2 um2
Hold cells, SLVT cells             6.44% of cell area, 3.33% of cells
Wire                               727,183 um, 838,837 vias, no marker
=================================  ==========================================

2 Trunk
=======

Extracted stages of the core_clk trunk (flow/clock_report.tcl on the
final database, SS with the SDC's derate): port net 53.5 um, 40.5 um of
it on M6 and M7; entry buffer out 76.5 ps over a 57.7 um net; root
buffer out 113.5 ps over 72.9 um; first level out 148.2 ps. The entry,
root and first-level nets carry the trunk rule but run on M4 and M5,
since the router takes no layer range for single nets.

3 Against release 1.0
=====================

The before-and-after table of insertion, skew, trunk delay, delay
buffers and clock power is in doc/release.rst, section 2.3. The
pictures doc/images/r24_clock_tree.png and r24_units.png were drawn from
this run's database by ``make pictures``, and vieste_vp_routed.png by
``make picture``.
