..  ------------------------------------------------------------------
..  release.rst  Release notes of the block
..  ------------------------------------------------------------------

==================
Vieste-VP releases
==================

1 Release 1.0
=============

Release 1.0 delivers the block as built by run r15, one ``make signoff``
from a clean checkout of da5bf7c (RTL of 87f384d) into an empty build
folder at 8 threads. The sign-off command passes on that build, but the
block is **not signed off** against its specification, because the
core_clk insertion delay is 440.8 ps against a target of 350 ps.

1.1 Delivered views
-------------------

The views in the table below were built from the r15 database by
``make views`` with the scripts of e605816, and their check passed. The
LEF and the two models are committed under views/ and compared by the
sign-off command with the rebuilt ones. The GDS, the netlists and the
SPEF stay in the build folder.

=====================  =========================  =====================================================
View                   File                       Check
=====================  =========================  =====================================================
GDS                    6_final.gds                sign-off: drc, lvs, routing (GDS against the database)
LEF                    views/vieste_vp.lef        views check: size, edges, pin order and layers
Liberty, SS            views/vieste_vp_slow.lib   views check: 74 figures at 23 ports within 1.78 ps
Liberty, FF            views/vieste_vp_fast.lib   views check: 74 figures at 23 ports within 1.54 ps
Netlists               vieste_vp.v, _pg.v         views check: ports; sign-off: equiv, gatesim
SPEF                   vieste_vp.spef             views check: design name
SDC                    func.sdc, shift.sdc        views check: resolved, sources nothing
Clock arrival report   reports/clock_sinks.txt    check-clocks; excerpt in runs/r15_clock_sinks.txt
=====================  =========================  =====================================================

1.2 Results
-----------

``signoff run signoff/vieste_vp.toml --release`` on the r15 build at
f59b650 gave SIGNOFF PASS with 30 checks passed, rebuilt and record
among them, and frozen, antenna, levels and faults not applicable
(runs/r15_signoff.txt).

The sign-off figures of r15 are recorded in runs/signoff.csv, and
README.md gives each target against them. Setup is met by 12.8 ps at SS
and hold by 3.1 ps at FF, with no pin over the slew limit, no router or
judged DRC marker, a static drop of 1.263%, and a core_clk skew of
73.0 ps.

1.3 Open
--------

The items in the table below are open in this release.

=======================  ==================================================================
Item                     State
=======================  ==================================================================
core_clk insertion       440.8 ps latest against 350 ps (mean 408.0 ps); the trunk from the
                         south-edge pin to the first tree level takes 191 ps
DRC coverage             the deck ran on 55 of the die's 273 windows
SRAM views               typical only, so macro paths, macro power and the drop are estimates
Timing model derates     the models carry no derate; the top must apply its own
Fetch-group workload     84.6% of responses lose a bank, 0.2% are confident
=======================  ==================================================================
