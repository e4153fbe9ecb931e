..  ------------------------------------------------------------------
..  r17_gate_copies.rst  Clock gate copies, trunk rule, pin position
..  ------------------------------------------------------------------

================================================
r17 Clock gate copies, trunk rule, pin position
================================================

Run r17 rebuilt the clock tree of run r15 at its cause. It started from
r15's placed database (same RTL, floorplan and placement) and ran the
tree, global route, detailed route, the ECO and the finish stage with
the flow of 2f9433f at 8 threads. A second build from the floorplan
(r17c, 6 threads) moved the core_clk pin into a channel of the macro row
for comparison and stopped at global route.

1 Cause
=======

r15's clock path to its latest sink is given in runs/r15_grid_parasitics.rst
(section 4): 191 ps from the pin to the first tree level, then two delay
buffers of the builder, a leaf buffer, the clock gate and three levels
below the gate. The gates of r15's extracted database are listed below
by the latest arrival among their registers, at SS with the SDC's derate
(levels are buffer levels between the gate and its registers, spread is
the width and height of the box around those registers).

=============================================  =========  ======  ===============  =========  ===========
Gate                                           Registers  Levels  Spread (um)      Gate (ps)  Latest (ps)
=============================================  =========  ======  ===============  =========  ===========
u_window.storage[1].u_gate.u_icg               398        4       184.6 x 48.9     229.9      440.8
request_slot[3].u_slot.u_s3_gate.u_icg         143        3       131.7 x 40.5     290.7      440.7
request_slot[2].u_slot.u_s3_gate.u_icg         144        3       103.9 x 45.9     291.2      440.1
u_window.storage[2].u_gate.u_icg               397        4       181.8 x 44.3     228.2      435.2
u_l1_table.u_l1_bank0.u_gate.u_icg             19         2       3.4 x 4.9        351.7      434.7
u_l2_table.u_l2_bank2.u_gate.u_icg             28         2       8.6 x 4.0        347.5      431.5
=============================================  =========  ======  ===============  =========  ===========

Flat synthesis gives one gate to each enable, and the six window storage
rows, the twelve request slot stages and the training stages each
spread their registers over most of the die's 206 um. The builder hangs
three or four levels below such a gate, about 200 ps from the gate to
the registers of a window row. Even a compact gate gets the builder's
two-level tree below it, and it is then delayed by up to 120 ps above the
gate to match the wide ones (the L1 bank 0 gate is reached at 351.7 ps).
The ungated registers got a chain of delay buffers for the same reason.

2 Gate copies
=============

cts.tcl now copies every clock gate once for each cluster of at most 20
of its registers within 30 um (width plus height), found by halving the
registers at the median of the longer side (flow/clock_gates.tcl). Each
copy has the gate's CLK, ENA and SE nets, is an ICGx5 and stands at its
cluster's centre. The 46 gates became 601, of 10 to 20 registers each.
Only the core_clk net is given to the builder, so every copy is a leaf
of the tree and drives its registers with no buffer below it. The
divider's gate stays whole, since axi_clk is defined on its output. It
is tapped from the trunk, and its three own flops get a buffer of their
own (f143894). The enable nets of the copies are repaired before the
tree. Sign-off's equiv check proved r17's netlist equal to the
synthesized one with the copies in place, and its structure check
passed.

The clock cells of both databases are counted in the table below
(cells whose output is a clock net; dummy loads are the builder's
clkload cells).

===========================  ===========  ===========
Clock cells                  r15          r17
===========================  ===========  ===========
Clock gates                  46           601
Tree and tap buffers         925          216
Delay buffers (delaybuf)     39           4
Dummy loads                  593          12
Area                         275.1 um2    233.3 um2
Levels below a gate          2 to 4       0
===========================  ===========  ===========

3 Clock entry and trunk
=======================

The trunk stages at global route are compared in the table below for
the pin of release 1.0 (x = 93.132 um, at the west edge of the L1 bank 1
pair's second way, r17) and for the pin moved into the channel of the
L1 bank 2 pair under the registers' centroid (x = 111.564 um, r17c,
swapped with s_axi_awaddr[2] by CLOCK_PIN_X). The registers' centroid
lies at x = 105.8 um and y = 87.3 um. Lengths are routed lengths of the
net each stage drives (reports/clock_trunk_groute.txt), arrivals are at
SS with the SDC's derate on global-route parasitics.

============================  ===============  ===============
Stage                         r17, 93.132 um   r17c, 111.564 um
============================  ===============  ===============
Port net                      45.6 um          37.0 um
Entry buffer out              70.7 ps          65.2 ps
Entry net                     57.6 um          57.0 um
Root buffer out               104.7 ps         100.6 ps
Root net                      74.7 um          73.0 um
First level out               138.7 ps         134.3 ps
Setup at global route         \-107.0 ps       \-123.7 ps
TNS at global route           \-4.34 ns        \-11.24 ns
============================  ===============  ===============

The channel position saves 4.4 ps at the first level, mostly on the
shorter port wire. Its build ran at another thread count and without
the macro tap correction of section 4, so its setup figures are not a
like comparison, but they give no reason to move the pin. The pin stays
where release 1.0 has it, and the interface is unchanged.

Extracted, r17's trunk reaches the entry buffer's output at 60.5 ps,
the root's at 95.7 ps and the first level's at 130.4 ps, against 74.7,
152.0 and 191.0 ps in r15. Most of that is the load taken off the entry
net: in r15 it also carried the divider's tap, 108 um away, and was
167 um long (56.0 um in r17). The
entry, root and first-level nets carry a rule of 0.12 um wires on M4 and
M5 and 0.16 um on M6 and M7, with 0.072 um spacing. OpenROAD's router
gives no layer range to single nets (set_routing_layers covers every
clock net), and it put these nets on M4 and M5 with the rule's widths,
not on M6 and M7. In r17 the rule also covered the port net, where its
wide M5 wire broke the rectangle-only rule three times at the 0.024 um
pin, so the port net keeps the default rule from 2437b29. The trunk
buffers stay BUFx12.

4 Macro taps
============

The 24 macro clock pins stay off the tree and are tapped from it. A tap
that lands more than 10 ps from the register mean at the tree moves its
buffer to the trunk net that makes up the difference. Before that step
the pins came at 288 to 323 ps against a register mean of 282 ps (the L2
bank 0 pair 41 ps late), after it at 263 to 298 ps.

5 Results
=========

The extracted figures of r17 are given against r15 in the table below
(SS with the SDC's derate, scripts/check_clocks.tcl; timing from the
flow's finish report and sign-off on r17's database).

============================  ===========  ===========
Figure                        r15          r17
============================  ===========  ===========
core_clk latest sink          440.8 ps     317.2 ps
core_clk mean, flops          408.1 ps     286.2 ps
core_clk skew                 73.0 ps      68.9 ps
axi_clk latest flop           398.9 ps     340.1 ps
Macro clock pins              367.8-425.9  266.6-301.0
First tree level (trunk)      191.0 ps     130.4 ps
Delay buffers                 39           4
Setup before the ECO          \-16.7 ps    \-42.3 ps
Setup after the ECO           +12.8 ps     +15.9 ps (253 SLVT swaps)
Cell area at the tree         7,249.5 um2  7,158.0 um2
Router markers                0            3
============================  ===========  ===========

Sign-off on r17's database (--only equiv, structure, clocks, slack,
electrical) passed equiv and structure and failed four items, each
fixed in the flow for the next run:

- hold at FF by 3.7 ps on an L2 write data input after the ECO's SLVT
  swaps, so hold repair at global route keeps 30 ps (2437b29),
- slew at SS on two pins at 336 ps of a 65 um L2 write data net driven
  by a BUFx2, so the last slew repair keeps 20% (2437b29),
- hold in shift mode by 30.7 ps at SS from s_axi_rready, since shift
  mode holds the AXI4-Lite inputs against core_clk at its mean and the
  AXI4-Lite registers came 45 ps after it; the flow now carries that
  budget (a8ade75),
- clock slew at TT of 65.3 ps against 60 ps at the three flops of the
  divider's gate (f143894).

Clock power was not measured on r17; the closing run gives it.
