..  ------------------------------------------------------------------
..  r30_route_clock_slew.rst  Second clean build of release 2.0
..  ------------------------------------------------------------------

=========================================================
r30 Release 2.0, second clean build: one marker, one flop
=========================================================

Run r30 is one ``make signoff THREADS=10 CORES=10`` from a clean
checkout of 9efe0af into an empty build folder: the release 2.0 RTL and
testbench, with the axi_clk buffer per group of flops that run r29 needed
(runs/r29_release20_first.rst). Its build folder was not kept, so the
figures below are those read from its logs while it ran.

1 Result
========

Global routing ended with no overflow, at -83.0 ps of setup (TNS
-5.0 ns) and -39.4 ps of hold. Extracted setup before the ECO was
-68.8 ps; 268 SLVT swaps brought it to +12.9 ps. The finish stage put
one slew buffer in. Sign-off gave SIGNOFF FAIL with 26 checks passing,
slack, DRC, LVS, IR drop, bench, goals, gatesim and mutants among them,
and the views check passed (models within 1.86 ps at SS and 2.63 ps at
FF). It failed on two checks of the layout and on the record of the
committed figures and views, which were still release 1.1's (rebuilt,
record), as expected of this checkout:

- routing: one M2 spacing marker on slew_net_0, the net of the finish
  stage's slew buffer, at the west edge of
  u_l2_table.u_l2_bank2.u_value.u_macro (122.249, 37.071) um, left after
  the route's 40 iterations;
- clocks: clock slew 60.4 ps at TT, against 60, at the clock pin of
  u_training.ring_bank[3].entry[1].entry_words[94], driven by the gate
  copy u_icg_copy16 (78.5 ps at SS).

2 Causes and fixes
==================

The marker sat where the slew buffer's new wire met the macro's pin
blockage; the router had met it in the last iterations and not cleared
it. On r30's routed database, destroying the marked net's wire and
routing it again from fresh global-route guides left no marker after one
round. flow/finish.tcl (c03acd8) now does that for every net named in
the router's marker report, for up to three rounds, and fails if a
marker names no signal net.

The gate copy is an RVT cell at the end of a long leaf net. In a TT
session on r30's database its SLVT twin gave 52.7 ps at the same pin.
flow/eco.tcl (c03acd8) now swaps, before the setup rounds, the driver of
every register clock pin with more than 70 ps of slew at SS to its SLVT
twin (70 ps at SS is about 54 ps at TT by r30's ratio of 78.5 to 60.4),
and records the swap first in eco_swaps.tcl, so the later rounds time
the moved clock. The next clean build, r31, is the run of that commit.
