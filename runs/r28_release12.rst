..  ------------------------------------------------------------------
..  r28_release12.rst  Release 1.2 from one clean build of both releases
..  ------------------------------------------------------------------

==================================================
r28 Release 1.2, routed with the trunk as drawn
==================================================

Run r28 is one ``make signoff THREADS=12 CORES=12`` from a clean
checkout of 08fa994 into an empty build folder. It rebuilt release 1.1,
then release 1.2 on 1.1's final database, and ran both sign-off
configurations and the own checks on both databases. Run r27 is the
trial of the routing fix that came before it (section 2).

1 Cause of r26's routing markers
================================

Run r26 left two M4 spacing markers between the trunk net
clknet_1_0_0_core_clk, whose wires are 0.12 um wide under the rule
clock_trunk, and net11553, which the ECO had routed again under
eco_spacing (runs/r26_release12.rst, section 4). The gaps are 0.024 um
over parallel runs of 1.10 um and 0.76 um, where the LEF's M4 spacing
table asks 0.072 um next to any wire wider than 0.024 um.

The detailed router's own checker, run on r26's database by
``drt::check_drc`` over the box from (60, 88) to (72, 92) um, reported
no marker between the two nets. The same checker reported both markers
once the wires had been written to DEF with the trunk's wide segments
drawn as rectangles and read back, as sign-off's routing check does. A
probe wire 0.024 um wide, added on M4 from x = 63.0 to 63.5 um at
y = 90.262 um, overlaps the drawn trunk wire (y from 90.240 to 90.360 um)
but ends 0.014 um below the outline that a 0.024 um wire on the same
centre line would have. The router's checker called it a spacing fault,
not a short. The router therefore reads a routed wire of a non-default
rule at its layer's default width, and the 0.072 um of eco_spacing
measured from that narrow outline leaves 0.024 um to the drawn metal:
0.072 - (0.120 - 0.024) / 2 = 0.024 um, the gap of both markers.

The first ECO database's marker (_33511_ 0.024 um from clock_entry's
M5 wire) has the same cause. Release 1.1's finish stage routes its slew
buffers under eco_spacing with the same reading of the trunk; r24's
database passed sign-off's routing check, so no wire of release 1.1 is
affected, but a release that rebuilds the block should take the fix
below into flow/finish.tcl as well.

2 Fix and trial (run r27)
=========================

eco/bank_select.tcl now adds, before the route, a patch of the drawn
size to each wide segment of every net with a non-default rule (45
segments on r24's database). The patches lie inside metal that is
already drawn, so the layout does not change. With them the router's
checker reports the two r26 markers on r26's database, and the probe
wire above as a short.

eco/changed_nets.py, the guard after the route, now names every moved
net, with or without a non-default rule, that comes closer than 0.072
um to the drawn outline of a trunk wire. On the first ECO database it
names _33511_, on r26's database net11553, and on release 1.1's DEF
against itself nothing. Each named net is routed again under
eco_spacing, for at most four passes.

Run r27 ran the ECO at 3 threads on the r24 database kept from run r26
(commit 08fa994): 26 nets routed, no net named by the guard, no router
violation. ``signoff run --only routing,frozen`` on it passed frozen
(7 of 7) and all routing items but the stale pending row.

3 Results
=========

Release 1.1 came out of r28 equal to run r24: setup +14.04 ps, worst
slew 315.72 ps, and LEF and both models byte for byte equal to the
committed views. Its sign-off run gave SIGNOFF PASS with 30 checks,
record and rebuilt included.

The ECO at 12 threads moved 75 pins on 26 nets, kept 18 scan loads on
their nets, patched 45 wide segments, and routed the 26 nets in one pass
with no router violation; the guard named no net. It added, removed,
resized and moved no cell. The slack through the 24 changed nets is
given in the table below, from the ECO's extracted parasitics
(reports/eco_changed_before.txt and eco_changed_after.txt).

==========================  ==========  ==========
Changed nets                1.1 (r24)   1.2 (r28)
==========================  ==========  ==========
Worst setup at SS           +351.7 ps   +348.8 ps
Worst hold at FF            +22.2 ps    +18.3 ps
Block setup at SS           +14.04 ps   +14.04 ps
Worst slew at SS            315.72 ps   315.72 ps
==========================  ==========  ==========

The sign-off run of signoff/vieste_vp_eco1.toml inside ``make
signoff`` passed 29 checks, rebuilt and record among them. The models
written from r28's database differ from the committed r26 ones by about
0.01 ps in their tables, within the rebuilt check's tolerance, and are
committed as release 1.2's views. Its routing check passed
every rule item and failed only because signoff/pending still held the
routing row, which a483862 removed; the grouped confident share stayed
open. The figures are given in the table below.

=================================  ====================  ====================
Figure                             r24 (1.1)             r28 (1.2)
=================================  ====================  ====================
Setup at SS                        +14.0 ps              +14.0 ps
Hold at FF                         +5.7 ps               +5.7 ps
Worst slew at SS                   315.7 ps              315.7 ps
core_clk insertion, latest         325.2 ps              325.2 ps
core_clk skew (check_clocks)       63.3 ps               63.3 ps
axi_clk insertion                  321.3 ps              321.3 ps
Port skew (sign-off)               36.4 ps               36.4 ps
Power, workload                    101.6 mW              101.6 mW
Static drop                        1.205%                1.206%
Wire                               727,183 um            727,317 um
Vias                               838,837               839,117
Router markers (sign-off)          0                     0
Cells added, removed, moved        \-                    0, 0, 0
Nets rerouted (sign-off frozen)    \-                    114
Grouped lost-bank share            0.846                 0.5706
Grouped confident share            0.002                 0.0015
Workload lost-bank share           0.778                 0.7764
Workload confident share           0.014                 0.0135
=================================  ====================  ====================

Every own check passed on both databases, each with its bad cases
failing: scan shift through all eight chains (800 and 801 flops),
check-clocks, check-cells (hold cells 6.44%, SLVT 3.33%), four-state
and the views check (1.2's models within 2.19 ps at SS and 2.09 ps at
FF). ``make signoff`` took 136 minutes and exited non-zero only on the
stale pending row.

After a483862 had been pulled into the same checkout, ``signoff run
signoff/vieste_vp_eco1.toml --record -j 12`` on the r28 build gave
SIGNOFF OPEN: 29 checks passed, routing with no marker, frozen, DRC,
LVS and slack among them, and the grouped confident share open; it
rewrote one figure in runs/signoff.csv (wire 727,317 um for 727,316 um).
``--release`` on the same build gave SIGNOFF FAIL with 30 checks passed,
record among them, and goals failed, since the release bars allow
nothing open. The verdict lines are in runs/r28_signoff.txt.

4 What stays open
=================

Release 1.2 is not signed off, and only the grouped confident share
keeps it so: 0.0015 against 0.014. About half the grouped responses
lose their L1 bank to training, which reads the L1 bank of its own
address in every cycle while the four requests of a group cover all
four L1 banks. The reference model reaches only 0.0067 with no L2 bank
lost and 0.0683 with no bank lost at all (specification, section 9.1).
A change that meets the goal needs a change of the training's L1 read
or of the arbitration, with more L1 read ports, and so a release that
rebuilds the block.
