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

2 Release 1.1
=============

Release 1.1 delivers the block as built by run r24, one ``make signoff``
from a clean checkout of 1ca70cc (RTL of 87f384d, outline unchanged) into
an empty build folder at 12 threads. It closes the core_clk insertion
delay that release 1.0 missed, at its cause in the clock tree, and its
timing models carry the block's derates. The sign-off command passes on that build once its figures are recorded, and every target of the specification is met, the core_clk insertion included (325.2 ps against 350 ps).

2.1 Changes from release 1.0
----------------------------

- Pins: unchanged. core_clk stays on the south edge at x = 93.132 um,
  beside the L1 bank 1 pair. A pin moved into the channel of the L1 bank 2
  pair under the registers' centroid (x = 111.564 um) was built to global
  route in run r17c and gained 4.4 ps at the first tree level, mostly on
  a shorter port wire, which gave no reason to change the interface
  (runs/r17_gate_copies.rst, section 3). The LEF, the pin order and the
  integration notes' pin description are those of release 1.0.
- Clock tree: each clock gate is copied once for each cluster of at most
  20 of its registers within 30 um and placed at the cluster's centre
  (flow/clock_gates.tcl), so every gated branch is one level deep and the
  builder no longer delays the ungated registers to match deep branches
  (46 gates became 601, delay buffers went from 39 to 4). The divider's
  gate stays whole and is tapped from the trunk. The entry, root and
  first-level nets carry a rule of 0.12 um wires on M4 and M5 and 0.16 um
  on M6 and M7 with 0.072 um spacing. The global router gives every
  clock net that drives no register clock pin the clock layer range of
  flow/setup.tcl (M4 to M7) and placed these nets on M4 and M5. The macro clock
  pins stay tapped from the tree, with their taps moved to the trunk net
  that brings them nearest the register mean.
- ECO: threshold-voltage swaps for setup as before, slower twins for
  hold on core_clk paths, and a buffer halfway along a net whose single
  load stays over the slew limit, routed incrementally.
- Timing models: the SS and FF models carry the functional SDC's
  derates, and the views check compares them with the block's derated
  timing (integration notes, section 1). A model written without the
  derates fails that check (``make views-bad``). Because the models
  carry the block's derates, the top must set its own derates to 1.0 on
  the block's instance.
- Pictures: the clock tree and the placement by unit (``make pictures``).

2.2 Delivered views
-------------------

The views in the table below were built from the r24 database by the
``make views`` step of that run, and their check passed. The LEF and the
two models are committed under views/ and compared by the sign-off
command with the rebuilt ones.

=====================  =========================  =====================================================
View                   File                       Check
=====================  =========================  =====================================================
GDS                    6_final.gds                sign-off: drc, lvs, routing (GDS against the database)
LEF                    views/vieste_vp.lef        views check: size, edges, pin order and layers
Liberty, SS            views/vieste_vp_slow.lib   views check: 84 figures at 25 ports within 2.20 ps
Liberty, FF            views/vieste_vp_fast.lib   views check: 84 figures at 25 ports within 2.09 ps
Netlists               vieste_vp.v, _pg.v         views check: ports; sign-off: equiv, gatesim
SPEF                   vieste_vp.spef             views check: design name
SDC                    func.sdc, shift.sdc        views check: resolved, sources nothing
Clock arrival report   reports/clock_sinks.txt    check-clocks; excerpt in runs/r24_clock_sinks.txt
=====================  =========================  =====================================================

2.3 Results
-----------

The sign-off run inside ``make signoff`` failed only rebuilt (the
committed views were release 1.0's) and record (release 1.0's figures);
every own check passed, check-clocks included. With the r24 views
committed (ce58c07), ``signoff run signoff/vieste_vp.toml --record`` on
the same build gave SIGNOFF PASS with 29 checks, and its figures are in
runs/signoff.csv (118d97a). The ``--release`` run is recorded in
runs/r24_closing_run.rst.

The figures of r24 are given against release 1.0's r15 in the table
below (SS with the SDC's derate on the extracted database; clock
figures from scripts/check_clocks.tcl, the rest from the sign-off
command).

============================  ===============  ===============
Figure                        r15 (1.0)        r24 (1.1)
============================  ===============  ===============
core_clk latest sink          440.8 ps         325.2 ps
core_clk mean, flops          408.1 ps         301.4 ps
core_clk skew (check_clocks)  73.0 ps          63.3 ps
axi_clk latest flop           398.9 ps         321.3 ps
First tree level (trunk)      191.0 ps         148.2 ps
Delay buffers                 39               4
Clock power (TT, workload)    6.12 mW          4.08 mW
Setup at SS                   +12.8 ps         +14.0 ps
Hold at FF                    +3.1 ps          +5.7 ps
Worst slew at SS              310.8 ps         315.7 ps
Port skew (sign-off)          29.6 ps          36.4 ps
Placed cells                  48,164           49,158
Cell area                     7,352 um2        7,516 um2
Wire                          706,483 um       727,183 um
Power                         103.1 mW         101.6 mW
Static drop                   1.263%           1.205%
Hold cells                    4.51%            6.44%
SLVT cells                    5.25%            3.33%
============================  ===============  ===============

2.4 Corrections after the release
---------------------------------

The integration notes of release 1.1 first kept release 1.0's figures
(run r15). They were brought to run r24 at 8aca8b9, with the clock gate
copies, the trunk and its layers, and the derates that the top must not
apply again. The README picture, which was solid wire at its size, was
replaced at 9cbc84b by a floorplan picture, with a congestion map by
direction and two routed crops beside it, all drawn from the r24
database. The build, the database and the views of release 1.1 are
unchanged by either.

2.5 Open
--------

The items in the table below are open in this release.

=======================  ==================================================================
Item                     State
=======================  ==================================================================
DRC coverage             the deck ran on windows of the die, not on all of it, as in release 1.0
SRAM views               typical only, so macro paths, macro power and the drop are estimates
Trunk layers             the trunk rule's nets run on M4 and M5. A clock range of M6 to M7
                         (run r25, global route only) moved the root and first level up but
                         not the entry net, and worsened the hold estimate by 19.9 ps, so it
                         is left for a release that rebuilds the block
Fetch-group workload     84.6% of responses lose a bank, 0.2% are confident
=======================  ==================================================================

3 Release 1.2
=============

Release 1.2 changes one function of release 1.1 as an engineering change
on its routed database: the L2 bank is taken from ``l2_hash[3:2]`` and
the index from ``{l2_hash[9:4], l2_hash[1:0]}`` (interface
specification, section 4.4), so that the four requests of a fetch group
with equal histories meet four L2 banks. It is built by run r28, one
``make signoff`` from a clean checkout of 08fa994 at 12 threads, which
rebuilds release 1.1, builds release 1.2 on its final database, and runs
both sign-off configurations (signoff/vieste_vp.toml and
signoff/vieste_vp_eco1.toml) and the own checks on both databases.

The files named in this section are those of 08fa994. Release 2.0
took the L2 bank selection into its RTL and removed release 1.2's ECO,
its configuration and its views from the main line.

3.1 Changes from release 1.1
----------------------------

- Function: the L2 bank and index selection above. The RTL, reference
  model and testbench change is eco/l2_bank_select.patch, which make
  applies to a copy of the sources in build/eco1/src. The banks run of
  the testbench now also checks that groups of one history win four L2
  banks and that training hits the entries it wrote. The change was
  reviewed (design review, section 3).
- Layout: eco/bank_select.tcl moves 75 pins on 26 nets of release 1.1's
  database, keeps 18 loads that lead only to scan inputs, and routes the
  26 nets again. No cell is added, removed, resized or moved, so the
  change is metal only. Before the route, each wide segment of the
  trunk's nets gets a patch of its drawn size, since the router reads
  routed wires of a non-default rule at default width (design review,
  E7); a moved net that still comes closer than 0.072 um to a trunk wire
  would be routed again.
- Views: the LEF is release 1.1's, pins and outline being frozen. The
  SS and FF models are written from the 1.2 database (views/eco1/).
- Integration: nothing changes at the pins (integration notes, section
  8.1).

3.2 Results
-----------

Run r28 rebuilt release 1.1 equal to run r24 (SIGNOFF PASS, 30 checks;
views byte for byte equal) and built release 1.2 on it
(runs/r28_release12.rst). Every own check passed on both databases. The
sign-off run of signoff/vieste_vp_eco1.toml with ``--record`` gave
SIGNOFF OPEN: 29 checks passed, frozen, equivalence with the patched RTL,
routing, DRC, LVS and slack among them, and the grouped confident share
stayed open. Release 1.2 is therefore **not signed off**. Run r26, the
first build of the release, had failed routing on two M4 spacing
markers next to the trunk (runs/r26_release12.rst); r28 routes clean.
The figures against release 1.1 are given in the table below.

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
Router markers (sign-off)          0                     0
Cells added, removed, moved        \-                    0, 0, 0
Nets rerouted (sign-off frozen)    \-                    114
Changed nets, worst setup at SS    +351.7 ps             +348.8 ps
Changed nets, worst hold at FF     +22.2 ps              +18.3 ps
Grouped lost-bank share            0.846                 0.5706
Grouped confident share            0.002                 0.0015
Workload lost-bank share           0.778                 0.7764
Workload confident share           0.014                 0.0135
=================================  ====================  ====================

3.3 Open
--------

The items in the table below are open in release 1.2.

=========================  ==================================================================
Item                       State
=========================  ==================================================================
Grouped confident share    0.0015 against the goal of 0.014. About half the grouped responses
                           lose their L1 bank to training, and the model reaches only 0.0067
                           with no L2 bank lost, so no bank selection meets it
                           (specification, section 9.1); listed in signoff/pending
Release bars               ``--release`` on the ECO configuration fails while the goal above
                           is open (runs/r28_signoff.txt)
Finish stage of 1.1        flow/finish.tcl routes its slew buffers with the same reading of
                           the trunk's wide wires; r24's database passed sign-off routing,
                           but a rebuilding release should patch the wires there too
DRC coverage               the deck ran on windows of the die, not on all of it
SRAM views                 typical only, so macro paths, macro power and the drop are estimates
Trunk layers               as in release 1.1
=========================  ==================================================================

4 Release 2.0
=============

Release 2.0 changes how training shares the banks with the requests
(specification, section 10). It is a new base release built from its
RTL through sign-off, in the outline of release 1.1 and with its pins,
pin order, macro placement and port budgets. It is built by run r31, one
``make signoff THREADS=10 CORES=10`` from a clean checkout of c03acd8
into an empty build folder (runs/r31_release20.rst), and it is signed
off: ``signoff run --release`` on that build gave SIGNOFF PASS with 30
checks (runs/r31_signoff.txt).

4.1 Changes from release 1.2
----------------------------

- Function: training keeps a ring of three written L1 sets for each L1
  bank and reads a bank only for a set not held there, the L2 bank is the
  L1 bank of the address with the index ``l2_hash[9:2]``, and an L2
  write equal to the last write of its bank is skipped (interface
  specification, sections 4.4, 4.5, 6.1 and 6.2). Release 1.2's L2 bank
  selection is replaced, not kept beside it. The change was reviewed
  twice (design review, section 4).
- RTL: the training unit, the L2 table's address and the slot's S3 L2
  address register change. About 2,070 registers are added.
- Testbench: the bench follows bank use from the interface and checks
  the L1 and L2 read bits of every response, with directed cases for the
  rings, the skip and grouped requests (tb/README.md). The workload and
  fetch-group runs are unchanged.
- Flow: the finish stage patches the trunk's wide wires at their drawn
  size before it routes its slew buffers (design review, E7), and the
  tree stage gives each group of axi_clk flops within 30 um its own
  buffer (runs/r29_release20_first.rst). The ECO gives a clock driver
  whose register sees more than 70 ps of clock slew at SS its SLVT twin,
  and the finish stage routes again the nets that the router still marks
  (runs/r30_route_clock_slew.rst). Release 1.2's ECO left the build.
- Views: the LEF is unchanged. The SS and FF models are rebuilt.

4.2 Results
-----------

Run r31 closed every target of the specification and every goal of the
release. Inside ``make signoff`` its sign-off run failed only rebuilt
and record, since the checkout held release 1.1's views and figures.
With the views of c8672e8, ``--record`` gave SIGNOFF PASS with 29
checks and ``--release`` SIGNOFF PASS with 30. Every own check passed.
The views were rebuilt from r31's database: the LEF is byte for byte
release 1.1's, and the models are within 1.86 ps of the block at SS and
2.63 ps at FF (80 figures at 23 ports and the clock insertion). Release
1.2's open item, the grouped confident share, is closed by 2.0 (0.0150
against 0.014). The figures beside releases 1.1 and 1.2 are given in the
table below.

=================================  ==============  ==============  ==============
Figure                             r24 (1.1)       r28 (1.2)       r31 (2.0)
=================================  ==============  ==============  ==============
Setup at SS                        +14.0 ps        +14.0 ps        +12.9 ps
Hold, worst                        +5.7 ps         +5.7 ps         +9.2 ps
Worst slew at SS                   315.7 ps        315.7 ps        306.1 ps
core_clk insertion, latest         325.2 ps        325.2 ps        341.9 ps
core_clk skew (check-clocks)       63.3 ps         63.3 ps         62.1 ps
axi_clk insertion                  321.3 ps        321.3 ps        360.8 ps
Logic cells                        49,158          49,158          60,016
Final utilization                  58.5%           58.5%           66.0%
Power, workload                    101.6 mW        101.6 mW        105.4 mW
Static drop                        1.205%          1.206%          1.186%
Wire                               727,183 um      727,317 um      808,980 um
Grouped lost-bank share            0.846           0.5706          0.3474
Grouped confident share            0.002           0.0015          0.0150
Workload lost-bank share           0.778           0.7764          0.5847
Workload confident share           0.014           0.0135          0.0478
=================================  ==============  ==============  ==============

4.3 Rebuilding a release
------------------------

Release 2.0's flow, RTL and constraints are those of c03acd8; the later
commits of the release add its views, its recorded figures and
documents, and change no input of a flow stage. The command that
rebuilds each release is given in section 5.3.

4.4 Open
--------

The items in the table below are open in release 2.0.

=========================  ==================================================================
Item                       State
=========================  ==================================================================
Starting utilization       57.5% at the floorplan and 61.5% after placement, against the 52%
                           of the requirements and the floorplan check's 60%, because 2.0
                           keeps release 1.1's outline; listed in signoff/pending
Router marker of finish    the router's own report keeps one M2 spacing marker between
                           slew_net_0 and the obstruction of an L2 value macro after the
                           finish stage's three retry rounds; sign-off's routing check reads
                           0 violations. Routing that net again without the ECO's spacing
                           rule cleared it in a separate session, which the flow does not do
DRC coverage               the deck ran on windows of the die, not on all of it
SRAM views                 typical only, so macro paths, macro power and the drop are estimates
Trunk layers               as in release 1.1
Mutant survivor            the L2 tag macro enable held at 1 is not seen at the ports
                           (tb/README.md, limits)
=========================  ==================================================================

5 Release 2.1
=============

Release 2.1 repairs three faults of release 2.0 (specification, section
11; design review, section 5). It is built from its RTL through
sign-off in the outline of release 1.1, with its pins, pin order, macro
placement and port budgets, and its LEF is byte-equal to that of
releases 1.1 and 2.0. Run r32, one ``make gds views THREADS=10`` from a
clean checkout of 5d8a84b into an empty build folder, built it to the
views. Its sign-off missed setup by 1.3 ps on two L1 write data pins
whose paths were all SLVT, so run r33 redid the ECO stage onward on the
same build folder with the macro clock tap step of f40e0d4
(runs/r33_release21.rst). Release 2.1 is **not signed off**: on run
r33, with its views committed, ``signoff run --record`` gave SIGNOFF
OPEN, and the one open item is the grouped confident share of 0.0079
against the goal of 0.014.

5.1 Changes from release 2.0
----------------------------

- Function: a repeat at distance 2 or more shifts in its predecessor's
  predicted value whenever the predecessor won its L2 bank and hit,
  complete or not, and each instance carries a gap of 0 to 4 shifts
  until its history holds no missing value (interface specification,
  section 4.6). A new L1 entry starts at confidence 1 and ages the way
  that it keeps by one step (sections 4.3 and 6.1).
- RTL: the gap adds 2 bits to each window entry and to S2 to S4 of each
  slot (72 registers), and the T2 update forms both ways of a set.
- Reference model: the same rules.
- Testbench: the bench keeps its own copy of both tables and checks the
  L1 and L2 fields and the value of every response against it. The chain
  run adds loops that lose a value or start cold and must be confident
  exactly when their gap reaches 0, and the l1train run adds two
  addresses that run in a set whose ways were trained by two that
  stopped (tb/README.md). Each new check fails on release 2.0's RTL and
  model.
- Constraints: ``-cell_check`` derates of 1.10 on the three SRAM cells in
  both modes, so their setup and hold times are 55 ps, as the loop
  budget counts. ``make check-sdc-derate`` shows them at both corners and
  fails on the former lines (``check-sdc-derate-bad``).
- Flow: after the setup swaps, an endpoint still within the margin at a
  macro pin gets a later clock from the tap buffer that clocks that pin
  alone, which takes its LVT twin while the macro keeps 10 ps of hold at
  FF and the pin's clock stays within 340 ps and 70 ps of slew at SS. In
  run r33 three L1 write clock taps took it.
- Views: the LEF is unchanged. The SS and FF models are rebuilt.

5.2 Results
-----------

The figures of run r33 are given in the table below beside release
2.0's run r31. Sign-off's figures come from its ``--record`` run and the
others from the own checks on the final database, which all passed.

=================================  ==============  ==============
Figure                             r31 (2.0)       r33 (2.1)
=================================  ==============  ==============
Cells at synthesis                 59,137          59,684
Utilization at floorplan           57.5%           57.9%
Global route WNS                   \-83.0 ps       \-208.6 ps
Extracted setup before the ECO     \-68.8 ps       \-88.7 ps
ECO swaps to SLVT for setup        268             2,089
Setup at SS                        +12.9 ps        +7.6 ps
Hold, worst                        +9.2 ps         +11.0 ps
Worst slew at SS                   306.1 ps        319.7 ps
core_clk insertion, latest         341.9 ps        332.4 ps
core_clk skew (check-clocks)       62.1 ps         58.5 ps
axi_clk insertion                  360.8 ps        385.4 ps
Logic cells                        60,016          61,187
Final utilization                  66.0%           66.7%
Hold cells                         7.20%           7.58%
SLVT cells                         2.99%           5.76%
Power, workload                    105.4 mW        105.7 mW
Static drop                        1.186%          1.187%
Wire                               808,980 um      820,660 um
Grouped lost-bank share            0.3474          0.3666
Grouped confident share            0.0150          0.0079
Workload lost-bank share           0.5847          0.5856
Workload confident share           0.0478          0.0470
=================================  ==============  ==============

5.3 Rebuilding a release
------------------------

Each release is rebuilt from its own commit with the command in the
table below, from a clean checkout into an empty build folder. Release
2.1's flow is that of f40e0d4 and its RTL that of d07c833. Its build
was made in two runs: r32 up to the views with 5d8a84b, whose flow
differs from f40e0d4's only in flow/eco.tcl, and r33 from the ECO stage
on. The later commits change no input of a flow stage and add views,
figures and documents. Run r35, one clean ``make signoff THREADS=10
CORES=10`` of 9cf4d9e, rebuilt release 2.1 to r33's figures, and its
sign-off record check passed against them.

=======  ========  =====================================  ====================================
Release  Commit    Command                                Run that built it
=======  ========  =====================================  ====================================
1.1      1ca70cc   ``make signoff THREADS=12 CORES=12``   r24
1.2      08fa994   ``make signoff THREADS=12 CORES=12``   r28 (builds 1.1, then 1.2 on it)
2.0      c03acd8   ``make signoff THREADS=10 CORES=10``   r31
2.1      846ba8c   ``make signoff THREADS=10 CORES=10``   r32 and r33, rebuilt by r35
2.2      0b20789   ``make signoff THREADS=10 CORES=10``   r38 and r39
=======  ========  =====================================  ====================================

5.4 Open
--------

The items in the table below are open in release 2.1.

=========================  ==================================================================
Item                       State
=========================  ==================================================================
Grouped confident share    0.0079 against the goal of 0.014, listed in signoff/pending
                           (specification, section 11.1)
Starting utilization       57.9% at the floorplan and 62.0% after placement, against the 52%
                           of the requirements and the floorplan check's 60%, because 2.1
                           keeps release 1.1's outline; listed in signoff/pending
DRC coverage               the deck ran on 55 of the die's 273 windows
SRAM views                 typical only, so macro paths, macro power and the drop are estimates
Trunk layers               as in release 1.1
Mutant survivor            the L2 tag macro enable held at 1 is not seen at the ports
                           (tb/README.md, limits)
=========================  ==================================================================

6 Release 2.2
=============

Release 2.2 changes how training raises an L2 confidence, so that
grouped requests reach the confident share of the goals again
(specification, section 12). It is built from its RTL through sign-off
in the outline of release 1.1, with its pins, pin order, macro placement
and port budgets, and its LEF is byte-equal to that of releases 1.1 to
2.1. Run r38 built it from a clean checkout of c3ada51 to
the detailed route and took the ECO stage onward with the flow of
7e9cfb5, and run r39 redid the finish stage onward with the flow of
f18201a, each on a copy of the build folder (runs/r39_release22.rst).
Release 2.2 is **signed off**: on run r39, with its views committed,
``signoff run --record`` gave SIGNOFF PASS with 29 checks
(runs/r39_signoff.txt), ``--release`` gave SIGNOFF PASS with 30
(runs/r39_release_signoff.txt), and every own check passed.

6.1 Changes from release 2.1
----------------------------

- Function: training keeps the two L2 entries of each bank that it
  wrote last. An increment of a kept entry with the same tag and value
  counts from the kept confidence, and a write equal to a kept entry is
  skipped (interface specification, section 6.2).
- RTL: the second kept entry and the pointer to the newer one add 420
  registers; synthesis gives 60,637 cells (release 2.1: 59,684).
- Reference model and testbench: the same rule. The banks run adds cases
  of the kept entries, each of which fails on release 2.1's model
  (tb/README.md).
- Flow: global placement stops at an overflow of 0.2, since below it the
  wirelength of 2.2's netlist grew by half within a hundred iterations
  (runs/r37_release22.rst). A final stage runs the ECO's setup, slew and
  hold swap rounds again on the finish stage's routed database, and the
  nets that the finish stage routes again take the default rule, no
  longer 0.072 um of spacing on M4 to M7 (runs/r39_release22.rst).
- Views: the LEF is unchanged. The SS and FF models are rebuilt.

6.2 Results
-----------

The figures of run r39 are given in the table below beside release
2.1's run r35, which rebuilt r33. Sign-off's figures come from its
``--record`` run and the others from the own checks on the final
database, which all passed. The models are within 1.85 ps of the block
at SS and 1.53 ps at FF (82 figures at 24 ports and the clock
insertion). The ECO list of r38 and r39 is byte-equal to the one that
c3ada51's flow wrote from the same route.

=================================  =====================  =====================
Figure                             r35 (2.1)              r39 (2.2)
=================================  =====================  =====================
Cells at synthesis                 59,684                 60,637
Utilization at floorplan           57.9%                  58.7%
Utilization after placement        62.0%                  62.2%
Global route WNS, TNS              \-208.6 ps, -61.4 ns   \-142.3 ps, -23.2 ns
Extracted setup before the ECO     \-88.7 ps              \-124.5 ps
ECO swaps to SLVT for setup        2,089                  1,516
Setup at SS                        +7.6 ps                +10.7 ps
Hold, worst                        +11.0 ps               +3.7 ps
Worst slew at SS                   319.7 ps               318.3 ps (flow)
core_clk insertion, latest         332.4 ps               338.8 ps
core_clk skew (check-clocks)       58.5 ps                60.8 ps
axi_clk insertion                  385.4 ps               404.6 ps
Logic cells                        61,187                 60,994
Final utilization                  66.7%                  67.9%
Hold cells                         7.58%                  7.19%
SLVT cells                         5.76%                  6.95%
Power, workload                    105.7 mW               106.4 mW
Wire                               820,660 um             836,621 um
Grouped lost-bank share            0.3666                 0.3646
Grouped confident share            0.0079                 0.0155
Workload lost-bank share           0.5856                 0.5867
Workload confident share           0.0470                 0.0478
=================================  =====================  =====================

6.3 Open
--------

The items in the table below are open in release 2.2.

=========================  ==================================================================
Item                       State
=========================  ==================================================================
Starting utilization       58.7% at the floorplan and 62.2% after placement, against the 52%
                           of the requirements and the floorplan check's 60%, because 2.2
                           keeps release 1.1's outline; listed in signoff/pending
Single clean build         no single ``make signoff`` of one commit built release 2.2; r38
                           and r39 continued on copies of one build folder
Integration notes          still give release 2.1's figures (run r33), as do the pictures
DRC coverage               the deck ran on 55 of the die's 273 windows
SRAM views                 typical only, so macro paths, macro power and the drop are estimates
Trunk layers               as in release 1.1
Mutant survivor            the L2 tag macro enable held at 1 is not seen at the ports
                           (tb/README.md, limits)
=========================  ==================================================================
