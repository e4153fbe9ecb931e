..  ------------------------------------------------------------------
..  r39_release22.rst  Release 2.2 built and signed off
..  ------------------------------------------------------------------

============================================================
r38 and r39 Release 2.2: final stage and route, SIGNOFF PASS
============================================================

Run r38 is one ``make gds views THREADS=10 CORES=10`` of c3ada51 from a
clean checkout into an empty build folder, up to the detailed route, and
continued in a copy of that folder from the ECO stage on with the flow
of 7e9cfb5, which adds the final stage. Run r39 continued in a copy of
r38's folder from the finish stage on with the flow of f18201a. Run r37's
build folder had not been kept, so r38 built release 2.2 again.

1 Rebuild up to the route
=========================

r38 repeated r37 exactly up to the ECO: placement -15.43 ps, global
route -142.26 ps setup and -151.32 ps hold with both corners loaded, no
overflow, a detailed route with no violation, and an ECO list byte-equal
to the one that c3ada51's flow wrote from the same route (1,541 lines: 1,516
SLVT twins for setup, one macro clock tap, clock_tap_9_buffer to LVT, 15
slew drivers to SLVT and 8 slew buffers). The ECO's own extraction went
from -124.5 ps to +10.5 ps.

2 Final stage (r38)
===================

The finish stage's route left setup at -8.7 ps, as in r37, and five pins
over the slew limit. The final stage's swap rounds took setup to +10.6
ps with 16 SLVT twins, but found no faster twin for the slew pins. All
five sat behind slew buffer 0:

============================  ======================  ======================
Net                           r38                     r39
============================  ======================  ======================
net9251 (place9251 to         227.0 um of M2 and M3   0.3 um of M2 and M3
slew_buffer_0), span 71 um    of 260.5 um             of 73.5 um
slew_net_0 (slew_buffer_0 to  141.7 um of M2 and M3   57.4 um of M2 and M3
five loads), span 98 um       of 168.6 um             of 152.2 um
Worst load slew at SS         356.9 ps (_085034_/B2)  within 320 ps
============================  ======================  ======================

BUFx4 slew_buffer_0 gave 91 ps at its output in r38, and the wire took it
to 357 ps. The nets that the finish stage routes again had 0.072 um of
spacing on M4 to M7, a rule older than the patches that show the router
the trunk's wide wires at their drawn size (design review, E7). With it,
the incremental global route found M4 to M7 too dear and kept these nets
low. f18201a gives them the default rule.

3 Figures of r39
================

The finish stage of r39 routed the same 8 slew buffers with no router
violation left. The final stage then read +10.7 ps of setup and no pin
over the slew limit, and swapped nothing. The flow's final report gives
a worst slew of 318.3 ps (output10166/A).

With its views in the checkout, ``signoff run --record`` on r39 gave
SIGNOFF PASS with 29 checks (runs/r39_signoff.txt), and every own check
passed: scan shift on 8 chains in 1,377 cycles, check-clocks (core_clk
latest 338.8 ps, skew 60.8 ps, axi_clk 404.6 ps), check-cells (hold
cells 7.19% of the logic cell area, 4,238 of 60,994 logic cells SLVT,
6.95%), four-state and the views check (models within 1.85 ps at SS and
1.53 ps at FF, LEF byte-equal to release 1.1's), each with its bad
cases. Sign-off's figures: setup +10.7 ps, hold +3.7 ps, 106.4 mW,
836,621 um of wire, 9,753 um2 of cell area, and the bench goals 0.0155
and 0.3646 (fetch group, confident and lost a bank) and 0.0478 and
0.5867 (workload). With those views and figures committed (0b20789),
``signoff run --release`` gave SIGNOFF PASS with 30 checks, the record
check among them (runs/r39_release_signoff.txt).
