..  ------------------------------------------------------------------
..  r16_clock_wire_fit.rst  Clock wire values fitted to extraction
..  ------------------------------------------------------------------

==========================================
r16 Clock wire values fitted to extraction
==========================================

In run r14 the tree builder balanced the branch of ungated registers to
the registers' mean on placement parasitics, and extraction then put the
branch 35 ps after the mean. Its long wires were slower than estimated:
one stage (clkbuf_1_0_0_core_clk_regs, 110 um of wire, 22.2 fF, 2.4 kohm)
read 34 ps at the tree and 80 ps extracted. Run r15 judged the branch on
global-route parasitics instead, which put it 20.8 ps ahead of the mean,
so nothing was trimmed.

r16 (d24f239, a clean ``make signoff`` at 8 threads beside r15) gives the
builder and every clock estimate the wire values of r14's 39 extracted
clock nets over 20 um, 28.6 ohm and 0.196 fF per um with vias, against
19.3 ohm and 0.172 fF for M5, and judges the ungated branch at the tree.
The builder still put eight delay buffers ahead of the branch, and the
branch read 4.5 ps after the mean there, so again nothing was trimmed.

The figures are compared with r15 in the table below, extracted at SS
(scripts/check_clocks.tcl, and sign-off's checks).

===============================  ===========  ===========
Figure                           r15          r16
===============================  ===========  ===========
Tree estimate, latest sink       404.3 ps     418.1 ps
Tree estimate, skew              76.4 ps      71.1 ps
Extracted latest sink            440.8 ps     468.5 ps
Extracted skew                   73.0 ps      92.2 ps
Setup extracted, before ECO      \-16.7 ps    \-8.4 ps
Setup after ECO                  +12.8 ps     +17.3 ps
Slew, pins over at SS            0            6 (383.2 ps)
Hold, worst at FF                +3.1 ps      \-11.3 ps
===============================  ===========  ===========

The slower clock wires lengthened every branch in the estimate, and the
extracted tree came out 28 ps later and with 19 ps more skew. The change
did not pay, and r15 stays the run of record. Sign-off of r16 was stopped
after 20 of its checks, with electrical (six pins of one net over the
slew limit after the ECO's swaps) and slack (hold at FF on two scan
paths of the window) failed, and the rest of those 20 passed.
