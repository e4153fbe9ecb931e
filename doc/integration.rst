..  ------------------------------------------------------------------
..  integration.rst  Datasheet for chip integration of the block
..  ------------------------------------------------------------------

===========================
Vieste-VP integration notes
===========================

1 Block
=======

Vieste-VP is one flat hard block, ``vieste_vp``, placed once per core
between rename/dispatch and retire. It is closed at 800 MHz (1.250 ns) at
the slow corner (SS, 0.63 V, 100 C) and checked for hold at the fast
corner (FF, 0.77 V, 0 C). This datasheet describes release 2.1. Its
figures come from run r33 unless another run is named. Run r32 built the
release by ``make gds views`` at 10 threads from a clean checkout of
5d8a84b, and run r33 redid its ECO stage onward in the same build folder
with the flow of f40e0d4. On the extracted layout of run r33 setup is
met by 7.6 ps at SS and hold by 11.0 ps at FF. Its sign-off run gave
SIGNOFF OPEN, with the grouped confident share of section 8 below its
goal. Release 2.1 keeps the outline, pins, pin order, macro placement and
port budgets of releases 1.1 and 2.0 (section 8.3).

The block is delivered as the views in the table below. ``make views``
builds them in views/ of the build folder from the final database
6_final.odb and its extraction 6_final.spef. The LEF abstract and the two
timing models are also committed under views/ in the repository, each
headed as generated, and sign-off compares the committed copies with the
rebuilt ones.

=====================  =========================  ======================================================
View                   File                       Content
=====================  =========================  ======================================================
GDS                    6_final.gds                Layout with the kit's cells, SRAMs as abstracts
LEF                    views/vieste_vp.lef        Abstract: outline, pins, obstructions up to M9
Liberty, slow          views/vieste_vp_slow.lib   Timing model at SS
Liberty, fast          views/vieste_vp_fast.lib   Timing model at FF
Netlist                views/vieste_vp.v          Final netlist with scan, taps left out
Netlist with supplies  views/vieste_vp_pg.v       Final netlist with VDD, VSS and taps, for LVS
SPEF                   views/vieste_vp.spef       Extracted parasitics, one set for both corners
SDC, functional        views/func.sdc             Resolved constraints of the functional mode
SDC, scan shift        views/shift.sdc            Resolved constraints of the shift mode
Clock arrival report   reports/clock_sinks.txt    Arrival at every flop and macro clock pin at SS
=====================  =========================  ======================================================

Each timing model is written by write_timing_model in a session that
holds only its own corner's libraries, from the delivered functional SDC
without its port delays, drivers and loads, which write_timing_model
would otherwise count into every arc. scan_en is left free in the
models, so it carries setup and hold arcs.

The models carry the block's own on-chip variation, given by the derates
of the functional SDC (0.95 early and 1.05 late on every cell and net,
0.90 and 1.10 on the SRAM cell delays, 1.10 on the setup and hold times
of the SRAM pins). Setup and clock-to-output arcs take the late derate
on the data and launching clock paths and the early derate on the
capturing clock, and hold arcs the reverse, as the block itself is
timed. write_timing_model drops the derates, so every arc is found again
by a path search from or to its port, with the derates and without them.
Without them the search must give each setup and hold arc of
write_timing_model within 0.01 ps, or the model is not written, and the
difference between the two searches is added to the arc. The load steps
of a clock-to-output table are the driver's own delay and are scaled by
its late derate. The clock tree path arcs are scaled by the global
derates, because every cell and net of the tree takes them. The SRAM
setup and hold factors would enter an input's arcs through the same
search, but every input is registered before the SRAMs, so they change
no arc. On the database of run r33 the views check finds the models
within 1.60 ps of the block's derated timing at SS and 1.43 ps at FF, in
82 figures at 24 ports and the clock insertion.

The split of the boundary timing between the models and the top is
given in the table below.

======================  ===========================  ===========================================
Item                    Timing models                Top
======================  ===========================  ===========================================
Block derates           In every arc                 Must not be applied to the block's arcs
Clock uncertainty       Left out                     Its own, on core_clk at the block's pin
Clock latency to pin    Left out                     Its own tree to core_clk, with its derates
Insertion in the block  In every arc                 Balanced against (section 3)
======================  ===========================  ===========================================

Because every arc already holds the block's derates, the top must not
derate the block's instance again. Its early and late derates, on cell
delays and on timing checks alike, must be set to 1.0 on that instance,
since a global ``set_timing_derate`` would otherwise scale the setup,
hold, clock-to-output and clock tree path arcs a second time. The top's
derates still apply to its own cells and wires up to the block's pins,
its tree to core_clk included. The models of release 1.0 carried no
derate, and the top was to derate them like a cell. A top set up that
way must take the derate off the block's instance for release 1.1.

Clock uncertainty is left out because it belongs to the clock, not to
the block's paths. The top's uncertainty on core_clk already covers the
jitter at the pin, and the block's own 40 ps setup and 10 ps hold
uncertainty would count it a second time on every boundary path.

A Liberty arc holds one delay, so each clock-to-output arc is the latest
arrival at the port. The earliest arrival is lower, so a hold check at
the top on a path from an output must not take the model's arc. It must
take the hold budget of section 5 instead, which the block meets at
every output.

The SRAM macros have typical-only timing and power views, so the timing
of paths that start or end at a macro, the macro power and the IR drop
that includes it are estimates. In both modes the SDC derates the macro
cell delays and the setup and hold checks of the macro pins by 10%.

2 Outline and pins
==================

The outline is a rectangle fixed at RTL freeze, given in the table below.

==========  ===========================
Item        Value
==========  ===========================
Die         206.064 x 123.12 um
Core        201.744 x 118.8 um
Die area    25,370.6 um2
Margin      2.16 um on each side
Macros      16, one row along the south edge of the core
==========  ===========================

All 1,167 wide pins sit on the north edge in the order of the
neighbour's pins: from the west corner slot 0 (request, response,
training), slot 1 (request, response, training), slot 2 (request,
response), slot 3 (request, response) and the squash port at the east
end, each bus LSB first. The south edge carries core_clk, the resets,
scan, the AXI4-Lite port, axi_phase and axi_reset_out_n. Signal pins
alternate between M5 and M7, 0.171 um apart on average. flow/pin_order.tcl
generates the order, and the views check holds the LEF to it. Signal
routing inside the block uses M1 to M7. The LEF obstructs every layer up
to M9 over the whole outline, so the top reaches the block only through
its pins.

3 Clocks
========

core_clk is the only clock input. It enters on the south edge, crosses
the macro row and drives an entry buffer in the first rows above it,
which feeds the root of the tree. Every clock gate of the netlist but
the divider's is copied once for each cluster of at most 20 of its
registers within 30 um and placed at the cluster's centre, which gives
852 gates in run r33 (896 in release 2.0's run r31, 601 in release 1.1's
run r24). Every gate on core_clk is a leaf of the tree and drives its
registers with no buffer below it. The divider's gate is
tapped from the trunk and drives the copies of the AXI4-Lite gate
without a tree. The 24 macro clock pins are taken off the clock net
before the tree is built and are then tapped from it, each through a
buffer of its own, at an arrival near the registers' mean. In release
2.1 the ECO gives three of these buffers, clock_tap_11_buffer,
clock_tap_13_buffer and clock_tap_15_buffer, their LVT twin. They clock
the write clock pins of L1 bank 2 way 1 and bank 3 ways 0 and 1, which
now arrive at 287.7 to 298.9 ps. The data paths into these macros were
all SLVT and still within the setup margin, and only a later clock could
help them.

The nets driven by the entry buffer, the root and the first tree level
carry a non-default rule of 0.12 um wires on M4 and M5 and 0.16 um wires
on M6 and M7, with 0.072 um spacing. In releases 1.1 and 2.0 these nets
ran on M4 and M5. In run r33 the entry and root nets have no wire on
M6 or M7, and the first-level net of the table below has 3.9 um of its
58.6 um there. The global router gives every clock net that drives no
register clock pin the clock layer range of flow/setup.tcl, M4 to M7,
and chose mostly the lower pair for them. With a range of M6 to M7 (run
r25, global route only) the root and first-level nets ran on M6 and M7
and the first level came 11.8 ps earlier, but the entry net stayed on M5
and the hold estimate at global route got 19.9 ps worse, so the range is
left for a later release. The port net keeps the default rule, and in
run r33 none of it runs on M6 or M7 (in r24, 40.5 um of it did). The
trunk stages of run r33 are given in the table below, on the final
database and its SPEF at SS with the SDC's derate (report_trunk of
flow/clock_report.tcl in a session of its own), each with the
detailed-route length of the net it drives.

=============  ===========  ===========
Stage          Net length   Arrival
=============  ===========  ===========
core_clk pin   40.7 um      \-
Entry buffer   55.8 um      72.2 ps
Root buffer    74.3 um      107.8 ps
First level    58.6 um      143.8 ps
=============  ===========  ===========

axi_clk is not a port: it is core_clk divided by two inside the block by
a clock gate, and clocks the AXI4-Lite register block. axi_phase is high
in each core cycle that ends with an axi_clk edge, except in the first
cycle of a core reset (interface specification, section 8.1). The
AXI4-Lite master must sample and drive the port only at the core_clk
edges that end such a cycle, and must be reset by axi_reset_out_n.

At the boundary a port on the divided clock has the core_clk pin as its
only clock. The timing models relate every arc to core_clk, so the top
must time the AXI4-Lite ports as two-cycle paths
(``set_multicycle_path 2 -setup`` and ``1 -hold``) against core_clk, in
line with the sampling rule above.

The clock insertion that the top's tree must balance against is given in
the table below, at SS on the extracted database of run r33, latest
rising arrival with the SDC's derate (scripts/check_clocks.tcl).

============================  ========  ========  ========  ======
Sinks (ps)                    Min       Mean      Max       Count
============================  ========  ========  ========  ======
Flops on core_clk             273.9     307.6     329.8     8,504
Flops on axi_clk              354.9     378.1     385.4     43
Macro clock pins              279.0     312.2     332.4     24
============================  ========  ========  ========  ======

The per-sink report lists every flop and all 24 macro clock pins, and
places each macro clock pin against the minimum, mean and maximum
arrival of its own bank's flops. Its first lines for run r33 are kept
in runs/r33_clock_sinks.txt. Over the core_clk flops and the macro clock
pins together the skew is 58.5 ps by that check. Sign-off's clock check
gives 11.9 ps of port skew on core_clk and 20.8 ps on axi_clk at SS,
and a worst clock slew of 47.3 ps at TT.

The core_clk pin of each timing model carries the insertion as minimum
and maximum clock tree path arcs. They are timed from an ideal edge at
the pin, without the SDC's BUFx2 driving cell that the table above
includes, so they read lower: 200.4 ps and 341.5 ps for a rising edge at
SS, 131.5 ps and 215.3 ps at FF. Port budgets count from the mean
arrival at the registers (section 5).

4 Resets
========

core_rst_n and axi_rst_n are asynchronous at the pins and each enters a
two-flop synchronizer of its own domain. Either may be asserted alone. A
core reset also resets the AXI4-Lite domain and abandons an accepted
transfer, which is why the master must follow axi_reset_out_n. No order
between the two releases is required. Both are expected low at power-up,
and the core reset must last at least four core_clk cycles. axi_rst_n
must stay low for at least four core_clk cycles (two axi_clk periods).
After a core reset the block sweeps all 16 memories with zero words
before it accepts requests (interface document, section 8).

5 Port budgets
==============

The port budgets of the specification are given in the table below,
each counted from the mean clock arrival at the registers, with the worst
setup slack of the port paths in the functional mode, on the extracted
database of run r33 at SS with propagated clocks
(scripts/report_ports.tcl; the AXI4-Lite outputs include
axi_reset_out_n and the scan inputs scan_en). Hold is met at
every port at FF in both modes (sign-off's slack check).

=====================  ========  ========  ========  ==============
Interface              Clock     Outside   Inside    Setup slack
=====================  ========  ========  ========  ==============
Request inputs         core_clk  500 ps    750 ps    +185.2 ps
Training inputs        core_clk  560 ps    690 ps    +48.8 ps
Squash inputs          core_clk  500 ps    750 ps    +351.9 ps
Response outputs       core_clk  625 ps    625 ps    +265.7 ps
axi_phase              core_clk  625 ps    625 ps    +349.8 ps
AXI4-Lite inputs       axi_clk   1,000 ps  1,500 ps  +72.4 ps
AXI4-Lite outputs      axi_clk   1,000 ps  1,500 ps  +1,052.0 ps
Scan inputs            core_clk  500 ps    750 ps    +165.3 ps
Scan outputs           core_clk  625 ps    625 ps    +235.9 ps
=====================  ========  ========  ========  ==============

Every request, training and squash input goes straight into a port
register, and every response output comes from a register. The scan ports
are timed at the request and response budgets.

6 Power
=======

The block is fed from micro-bumps through its M9 straps, which are also
its supply pins. The grid at the boundary is given in the table below.

==========================  ==========================================
Item                        Value
==========================  ==========================================
M9 straps                   1.6 um wide, 5.4 um pitch per rail, vertical
M8 straps                   1.6 um wide, 5.4 um pitch per rail
Bump pitch                  40 um on each rail, VSS offset by 20 um in x and y
Pad                         16 x 16 um
Feed points                 135 per rail, on M9 under the pads
Block power, estimate       105.7 mW at TT on the workload run
Static drop, estimate       1.187% on the worse rail (8.3 mV), block only
==========================  ==========================================

The power and drop figures are sign-off's on the database of run r33
(run r31 of release 2.0 gave 105.4 mW and 1.186%, and run r24 of
release 1.1 gave 101.6 mW and 1.205%). The block power includes the
macros, whose share is 79.4 mW in run r33 (79.3 mW in run r13, with
release 1.0's RTL and the same macros). The drop is the block's own,
from the bumps to the cells and the macro pins, at 0.7 V with ideal
bumps. The chip's grid and package add their drop above the bumps, and
the total must stay within the chip's budget. The macro power is the
macros' own Liberty power plus the specification's estimates (2.0 mW
per fakeram_256x64, 1.2 mW per fakeram7_256x32, 1.5 mW per
fakeregfile_128x64), so the block power and the drop are estimates.

7 Scan
======

Full scan runs through eight chains from scan_in[7:0] to scan_out[7:0],
shifted on core_clk while scan_en is 1. The chains are given in the table
below. Every clock gate's test enable is driven by scan_en, so all flops
shift. scan_en must be held at 0 by case analysis in the top's functional
mode. The kit's scan flop has only an inverted output, so a chain's
polarity depends on the number of inversions along it. A shift simulation
of the final netlist checks each chain's length and polarity
(``make scan-shift``), and it passed on the database of run r33.

======  ==========  =============
Chain   Length      Polarity
======  ==========  =============
0       1,068       non-inverting
1       1,068       non-inverting
2       1,069       inverting
3       1,068       non-inverting
4       1,068       non-inverting
5       1,069       inverting
6       1,068       non-inverting
7       1,069       inverting
======  ==========  =============

8 Behaviour at the full rate
============================

The block answers four requests and takes two training updates in every
cycle, without backpressure. Training reads an L1 bank only for a set
that it has not written recently, and writes an L2 bank for most
updates, so requests can still lose a bank and get no prediction from
it. The bench measures this on two workloads, given in the table below
for each release (seed 1, 2,000 measured cycles each).

==========================================  ===========  ========  =========  ========  =========  ========  =========  ========  =========
Workload                                    Responses    Lost 1.1  Conf. 1.1  Lost 1.2  Conf. 1.2  Lost 2.0  Conf. 2.0  Lost 2.1  Conf. 2.1
==========================================  ===========  ========  =========  ========  =========  ========  =========  ========  =========
Independent requests (``workload``)         4.0 a cycle  0.778     0.014      0.776     0.0135     0.5847    0.0478     0.5856    0.0470
One fetch group a cycle (``fetchgroup``)    4.0 a cycle  0.846     0.002      0.571     0.0015     0.3474    0.0150     0.3666    0.0079
==========================================  ===========  ========  =========  ========  =========  ========  =========  ========  =========

In release 1.1, with four consecutive instructions of one fetch group in
each cycle, the L2 hash maps the whole group to one L2 bank whenever the
histories are equal, and about half of the grouped requests lose their
L1 bank to training, which read an L1 bank for every update. Release 1.2
spreads a group of equal histories over four L2 banks. Release 2.0 takes
the L2 bank from the address, keeps the last three L1 sets written in
each bank so that most updates of a running loop read no bank, and skips
an L2 write that repeats its bank's last write (specification, section
10). Release 2.1 shifts a predecessor's value into the history whether or
not the predecessor was complete, so a chain recovers after a lost value,
but its grouped instances spread over more L2 entries and hit less often
(specification, section 11). Release 2.2 keeps the last two L2 entries
written in each bank, so that instances trained from one stale context
each raise the entry's confidence by one step (specification, section
12).

8.1 Release 1.2 at the boundary
-------------------------------

Release 1.2 is an engineering change on the release 1.1 layout that
rewires the L2 hash registers and adds, removes and moves no cell.
Integration sees no change at the boundary. The LEF, the pins, the
outline and the power grid are release 1.1's, and the scan chains keep
their lengths and order. The timing models are rebuilt from the 1.2
database, and only the arcs of the rerouted nets' paths can differ from
release 1.1's. The only change seen at the ports is which requests win an
L2 bank and therefore the values, contexts and confident bits of the
responses, as the interface specification states in section 4.4.

8.2 Release 2.0 at the boundary
-------------------------------

Release 2.0 is rebuilt from its RTL in the outline of release 1.1, with
the same pins, pin order, macro placement and port budgets, so the LEF is
unchanged and the block drops into the place of release 1.1. What changes
for integration is listed below.

- Responses. Requests win banks more often, so more responses carry L1
  and L2 fields and more are confident (table above). The meaning of each
  context field is unchanged (interface specification, section 5), but
  the L2 bank and index behind ``l2_read`` and ``l2_hit`` follow the new
  selection of its section 4.4.
- Training. Updates are accepted exactly as before. The core must still
  return the context and predicted value of each response unchanged.
- Timing models, power and scan chains come from the 2.0 build, since
  the block was placed and routed again. The scan chains keep their
  number and their ports, but their lengths follow the new register
  count.

8.3 Release 2.1 at the boundary
-------------------------------

Release 2.1 is rebuilt from its RTL in the outline of release 2.0. The
LEF abstract of run r33 is equal byte for byte to release 2.0's, so the
block drops into the place of release 2.0 with the same pins, pin order,
macro placement and port budgets. Training updates are accepted as
before. The values, L1 confidences and confident bits of the responses
follow the predecessor value and L1 ageing rules of the specification,
section 11, with the full-rate figures of section 8.

The timing models, the power figures, the scan chains and the clock
arrivals come from the 2.1 build. The training inputs now have the
least setup slack of the ports, +48.8 ps against +179.0 ps in run r31
(section 5). The block power is 105.7 mW against 105.4 mW. The eight
chains hold 1,068 or 1,069 flops against 1,059 or 1,060, and chains 0,
1, 3, 4 and 6 are now non-inverting (section 7). The latest macro clock
pin arrives at 332.4 ps against 341.9 ps, and the latest axi_clk flop at
385.4 ps against 360.8 ps (section 3). The delivered SDC files derate
the SRAM setup and hold checks by 10% (section 1), which changes no arc
of the models.

9 Core rules
============

The squash compares sequence tags modulo 256, so the core must keep the
tags of all instances in the predictor within a span of 128. Training
updates must return the context and the predicted value of the response
unchanged.
