..  ------------------------------------------------------------------
..  r15_grid_parasitics.rst  Power grid, fitted parasitics, clean run
..  ------------------------------------------------------------------

=============================================
r15 Power grid, fitted parasitics, clean run
=============================================

Run r15 is the first ``make signoff`` from a clean checkout (da5bf7c,
8 threads, an empty build folder). It took the flow from synthesis to
GDS in 83 minutes, detailed routing 47 of them, and ran the whole
sign-off and the own checks on the result.

1 Power grid
============

Runs r13 and r14 broke two rules in the M5 to M8 power via stacks, whose
M6 pads were as tall as the 1.6 um M8 straps (M6.W.2, 640 nm at most) and
whose V7 cuts lacked enclosure (V7.M7.EN.1), and dropped 3.06% on VDD at
the L1 register files. sign-off's drop report of r13 put the worst macro
at 21.4 mV (L1 bank 1 way 0) and the worst cell at 12.6 mV. An L1
register file draws 8.6 mA from each rail, and at the core pitch one or
two 0.12 um M5 straps crossed it, each fed only at the M8 crossings 10.8
um apart. By hand, the M5 straps over the register file take about
7 mV of that drop, the M4 to M5 vias about 2 mV and the stacks about
1 mV, and the rest lies in the mesh and the bump spreading. This split is
a calculation from the strap geometry and sign-off's sheet resistances,
not a measurement: the drop report gives voltages at cell and macro pins
only.

The grid of flow/pdn_grid.tcl puts straps on every layer from M5 up, so
that no via needs an intermediate pad, and sets the macro pitches from
the register file's current (specification, section 8.2). It was first
laid over the routed r13 database, where sign-off's drop and DRC checks
gave the figures in the first column below, before the clean run.

============================  ===============  ===============  ===============
Figure                        r13              r13 with grid    r15
============================  ===============  ===============  ===============
Drop, VDD                     3.06%            1.25%            1.263%
Drop, VSS                     2.56%            1.23%            1.245%
Worst macro, VDD              21.4 mV          5.9 mV           \-
Feed points per rail          28               135              135
Judged DRC markers            201              0                0
============================  ===============  ===============  ===============

In r15 the worst drop is 8.8 mV at a clock buffer under the north edge,
and no macro is the worst sink any longer.

2 Parasitics fitted to extraction
=================================

Repair after global routing read -116.8 ps in r14 where extraction read
-190.3 ps, and 149 pins were over the slew limit after routing. A least
squares fit of r14's extracted capacitance and resistance against each
net's routed length per layer (8,260 nets over 20 um) gave 17% more
capacitance and 48% more resistance, vias included, than the platform's
values. flow/setup.tcl now uses the fitted values for every estimate,
repair_design keeps a 10% margin on slew and capacitance, and the ECO
also swaps the drivers of pins over the slew limit to SLVT.

=================================  ===========  ==================
Figure                             r14          r15
=================================  ===========  ==================
Setup after global-route repair    \-116.8 ps   \-93.6 ps
Setup extracted, before ECO        \-190.3 ps   \-16.7 ps
Setup after ECO                    +11.0 ps     +12.8 ps
SLVT swaps in the ECO              2,549        362 (+5 for slew)
Slew, pins over at SS              149          0 (worst 310.8 ps)
Port skew, core_clk at SS          67.9 ps      29.6 ps
Hold, worst at FF                  +3.9 ps      +3.1 ps
Cell area                          7,213 um2    7,352 um2
=================================  ===========  ==================

The estimate now errs the way extraction does, so the ECO is a small
correction and not the flow's main timing step. Two hold misses remain in
the flow's own reports, on self-loops of the AXI4-Lite read data
registers (-31.0 ps after the ECO). With both corners loaded, the divided
clock gets the slow corner's latency at the fast corner too; timed at the
fast corner alone, the worst of them meets hold by 41.6 ps, and sign-off
found no hold miss.

3 Ungated register branch
=========================

flow/clock_trim.tcl judged the branch of ungated registers on
global-route parasitics and found it 20.8 ps ahead of the registers'
mean, so it took no delay buffer out of the builder's chain of eight.
r14's extraction had put the same branch 35 ps after the mean. r16 moves
the judgement to the tree stage.

4 Clock insertion
=================

The clock check on the extracted database reads the figures in the table
below (scripts/check_clocks.tcl, SS with the SDC's derate).

=====================  ===========  ===========  ===========
Figure                 r13          r14          r15
=====================  ===========  ===========  ===========
core_clk latest sink   437.8 ps     426.2 ps     440.8 ps
core_clk skew          172.5 ps     103.7 ps     73.0 ps
axi_clk latest flop    405.5 ps     341.4 ps     398.9 ps
=====================  ===========  ===========  ===========

The skew target of 80 ps is met, and the insertion target of 350 ps is
missed by 91 ps, with a mean of 408.0 ps. The clock path of one of the
late sinks, a slot 3 S4 register behind its clock gate (421.5 ps, latest
arrival with the late derate), is given in the table below.

==========================================  ===========  ===========
Stage                                       Delay        Arrival
==========================================  ===========  ===========
core_clk port and wire to the entry buffer  36.5 ps      36.5 ps
clock_entry_buffer (36.4 fF)                38.2 ps      74.7 ps
clkbuf_0_core_clk (17.2 fF)                 77.3 ps      152.0 ps
clkbuf_1_1__f_core_clk                      38.9 ps      191.0 ps
Two delay buffers of the builder            59.9 ps      250.8 ps
Leaf buffer                                 37.7 ps      288.5 ps
Clock gate (ICGx1)                          34.6 ps      323.1 ps
Three levels below the gate                 95.4 ps      418.5 ps
Wire to the flop                            3.0 ps       421.5 ps
==========================================  ===========  ===========

The trunk from the south-edge pin across the macro row to the first
level takes 191 ps, half the insertion, and its root stage alone 77 ps
over long wire. Below it the builder adds delay buffers to match the
deepest clock gate branches, which need three levels under the gate.
Meeting 350 ps would take a trunk of lower resistance (a wider wire
within the kit's width table, or M6 and M7 only) and a shallower tree
below the gates; neither is tried yet.

5 Sign-off
==========

The full sign-off of the clean run passed 28 checks and failed only
``record``, whose figures still came from run r13 (cell area 7,352 um2
against 7,098.9 um2, 2% allowed). Every design check passed: slack in
both modes at SS, TT and FF, electrical, clocks (port skew 29.6 ps),
routing, DRC (no judged marker in the 55 windows of 273 that the deck
ran on), LVS, IR drop, equivalence, gate-level simulation, power
(103.1 mW), structure and crossings. The own checks passed but one:
scan shift through all eight chains, four-state simulation, cell shares
(hold cells 4.51%, SLVT 5.25%) and axi_clk insertion, with core_clk
insertion failed as above. Each own check failed its bad cases.

The views were then built from the r15 database with the scripts of
e605816, which write the SDC resolved and the models without port loads,
and their check passed (23 ports per corner within 1.78 ps at SS and
1.54 ps at FF). With the views committed, ``signoff run --record`` on the
same build at c28df14 gave SIGNOFF PASS with 29 checks passed, rebuilt
among them (the committed LEF and models equal the rebuilt ones), and
wrote its 21 figures to runs/signoff.csv, the fetch-group bench figures
included. ``signoff run --release`` at f59b650 then gave SIGNOFF PASS
with 30 checks, record compared (runs/r15_signoff.txt).
