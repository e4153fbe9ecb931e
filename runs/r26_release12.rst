..  ------------------------------------------------------------------
..  r26_release12.rst  Release 1.2, the L2 bank ECO on r24's database
..  ------------------------------------------------------------------

==========================================
r26 Release 1.2, the L2 bank ECO
==========================================

Run r26 builds release 1.2 at 12 threads in one build folder. Release
1.1 was first rebuilt there by ``make gds views THREADS=12 CORES=12``
from a clean checkout of f2f979a into an empty folder, and gave run r24's
figures exactly (setup +14.04 ps, worst slew 315.72 ps, 838,837 vias,
views byte for byte equal to the committed ones). The checkout was then
moved forward to the release 1.2 commits, which leave every input of the
1.1 stages as it was, so make found those stages up to date and built
only the patched copy, its synthesis, the ECO, its GDS and its views.

1 The change
============

eco/bank_select.tcl reads r24's final database and makes the netlist
change of specification section 9. In each request slot the functional
loads of ``s3_l2_hash`` bits 0 and 1 trade places with those of bits 2
and 3, and the T3 training registers ``t3_bank`` and ``t3_index`` trade
their data inputs, so that every register keeps the name that synthesis
of the patched RTL gives it. Loads that lead only to scan inputs stay on
their nets (section 3). The script moved 75 pins on 26 nets and kept 18
scan loads, added, removed, resized and moved no cell, and needed no
timing repair.

The slack through the 24 changed nets is given in the table below, on
the extracted parasitics before and after the change
(reports/eco_changed_before.txt and eco_changed_after.txt).

==========================  ==========  ==========
Changed nets                1.1 (r24)   1.2 (r26)
==========================  ==========  ==========
Worst setup at SS           +351.7 ps   +351.8 ps
Worst hold at FF            +22.2 ps    +16.2 ps
Block setup at SS           +14.04 ps   +14.11 ps
Worst slew at SS            315.72 ps   315.72 ps
==========================  ==========  ==========

2 Routing fault and fix
=======================

The first ECO database (commit 2dedfee) routed the 24 nets with no router
violation, but sign-off's routing check found one marker::

    fail rules/Metal_Spacing/M5: 1 in .../routing/violations.txt:
        _33511_ and clock_entry at 95.556 75.888 um

_33511_ is not one of the changed nets. The detailed router had ripped
it up and routed it again with the default spacing, 0.024 um from the
0.12 um M5 wire of the trunk net clock_entry, where the LEF's spacing
table asks for more. A comparison of the DEF with 1.1's found 90 such
untouched nets moved. Rerouting every moved net under the ECO's spacing
rule did not converge (86, 42, 5 and 7 nets in four passes, then 92).
The script now reroutes, under eco_spacing, only the moved nets whose
M4 to M7 wires come within 0.15 um of a trunk wire
(eco/changed_nets.py), which on the first database is exactly _33511_.
In r26 one pass found that net, rerouted it, and the next comparison
found none, so 25 nets were routed again by the script. Moved nets away
from the trunk keep the default rule.

3 Scan fault and fix
====================

The database of the second version (commit e2576e1) passed every check
of the ECO's sign-off configuration but rebuilt and record, and its own
scan shift check failed::

    FAIL chain 2: forks after 353 flops at net _39421_
    FAIL chain 3: forks after 40 flops at net _38678_
    FAIL chains: 4802 of 6403 scan flops lie on a chain

In the final 1.1 database some scan inputs on the hash register outputs
sit behind HB hold buffers, which the repair after the tree inserted.
The load swap kept direct scan inputs in place but moved those buffers
with the logic loads, so two chains took each other's tails. Sign-off
compares the netlists with scan_en at 0 and could not see it. The script
now keeps every load whose fanout through buffers, inverters and delay
cells ends only in scan inputs, and a buffer that feeds both scan inputs
and logic (hold17891) stays while its logic loads move. A copy of the
1.1 database with only this netlist change walks to chains of 800 and
801 flops holding all 6,403 scan flops, as in release 1.1.

4 Results
=========

Every own check passed on the r26 database: scan shift through all
eight chains (800 and 801 flops, as in 1.1), check-clocks, check-cells
(hold cells 6.44%, SLVT 3.33%), four-state on the patched RTL and the
views check (models within 2.19 ps at SS and 2.09 ps at FF), each with
its bad cases failing. ``signoff run signoff/vieste_vp_eco1.toml
--record`` gave SIGNOFF FAIL with 28 checks passed (frozen with
placement, base layers and clock tree kept, equiv and rtl against the
patched RTL, DRC, LVS, slack, electrical, clocks, IR and mutants among
them), routing failed and goals open, and its figures went into
runs/signoff.csv. The release 1.1 configuration gave SIGNOFF PASS with
30 checks on the same build folder. The figures are given in the table
below.

=================================  ====================  ====================
Figure                             r24 (1.1)             r26 (1.2)
=================================  ====================  ====================
Setup at SS                        +14.0 ps              +14.0 ps
Hold at FF                         +5.7 ps               +5.7 ps
Worst slew at SS                   315.7 ps              315.7 ps
core_clk insertion, latest         325.2 ps              325.2 ps
core_clk skew (check_clocks)       63.3 ps               63.4 ps
axi_clk insertion                  321.3 ps              321.3 ps
Port skew (sign-off)               36.4 ps               36.4 ps
Power, workload                    101.6 mW              101.6 mW
Static drop                        1.205%                1.206%
Wire                               727,183 um            727,316 um
Router markers (sign-off)          0                     2 (M4 spacing)
Cells added, removed, moved        \-                    0, 0, 0
Nets rerouted (sign-off frozen)    \-                    111
Grouped lost-bank share            0.846                 0.5706
Grouped confident share            0.002                 0.0015
Workload lost-bank share           0.778                 0.7764
Workload confident share           0.014                 0.0135
=================================  ====================  ====================

The routing check found two markers::

    fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt:
        clknet_1_0_0_core_clk and net11553 at 64.713 90.228 um,
        clknet_1_0_0_core_clk and net11553 at 67.756 89.988 um

net11553 is one of the nets that the script routed again under
eco_spacing, whose 0.072 um spacing on M4 should have kept it clear of
the trunk's wide wire, and the router reported no violation. The cause
was not found before the release was recorded, so the markers stand in
signoff/pending, and release 1.2 is not signed off. The sign-off routing
check of the second ECO database had passed, so the markers come with
the reroutes of the scan fix. The next attempt should read the two
markers' shapes in the GDS against the rule.

The cause was found afterwards, and run r28 routes the release clean
(runs/r28_release12.rst, section 1).
