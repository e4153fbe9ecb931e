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
corner (FF, 0.77 V, 0 C). The figures in this datasheet come from run
r15, built by ``make signoff`` from a clean checkout of da5bf7c,
unless another run is named.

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

The models carry the block's own on-chip variation, given by the
derates of the functional SDC (0.95 early and 1.05 late, 0.90 and 1.10
on the SRAM cells). Setup and clock-to-output arcs take the late derate
on the data and launching clock paths and the early derate on the
capturing clock, and hold arcs the reverse, as the block itself is
timed. write_timing_model drops the derates, so every arc is found again
by a path search from or to its port, with the derates and without them.
Without them the search must give each setup and hold arc of
write_timing_model within 0.01 ps, or the model is not written, and the
difference between the two searches is added to the arc. The load steps
of a clock-to-output table are the driver's own delay and are scaled by
its late derate. The clock tree path arcs are scaled by the global
derates, because every cell and net of the tree takes them. On the
database of run r15 the views check finds the models within 1.86 ps of
the block's derated timing at SS and 1.61 ps at FF, at 23 ports and the
clock insertion.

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

Clock uncertainty is left out because it belongs to the clock, not to
the block's paths. The top's uncertainty on core_clk already covers the
jitter at the pin, and the block's own 40 ps setup and 10 ps hold
uncertainty would count it a second time on every boundary path.

A Liberty arc holds one delay, so each clock-to-output arc is the latest
arrival at the port. The earliest arrival is lower, so a hold check at
the top on a path from an output must not take the model's arc. It must
take the hold budget of section 5 instead, which the block meets at
every output.

The SRAM macros have typical-only timing and power views. Every figure
that rests on them is an estimate: timing of paths that start or end at
a macro (derated by 10% in the SDC), the macro power, and the IR drop
that includes it.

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

core_clk is the only clock input. It enters on the south edge and drives
a buffer in the first rows above the macro row, which feeds the tree.
axi_clk is not a port: it is core_clk divided by two inside the block by
a clock gate, and clocks the AXI4-Lite register block. axi_phase is high
in each core cycle that ends with an axi_clk edge. The AXI4-Lite master
must sample and drive the port only at the core_clk edges that end such a
cycle, and must be reset by axi_reset_out_n.

At the boundary a port on the divided clock has the core_clk pin as its
only clock. The timing models relate every arc to core_clk, so the top
must time the AXI4-Lite ports as two-cycle paths
(``set_multicycle_path 2 -setup`` and ``1 -hold``) against core_clk, in
line with the sampling rule above.

The clock insertion that the top's tree must balance against is given in
the table below, at SS on the extracted database, latest rising arrival
with the SDC's derate (scripts/check_clocks.tcl).

============================  ========  ========  ========  ======
Sinks (ps)                    Min       Mean      Max       Count
============================  ========  ========  ========  ======
Flops on core_clk             370.4     408.1     440.8     6,360
Flops on axi_clk              396.6     397.8     398.9     43
Macro clock pins              367.8     409.6     425.9     24
============================  ========  ========  ========  ======

The per-sink report lists every flop and all 24 macro clock pins, and
places each macro clock pin against the minimum, mean and maximum
arrival of its own bank's flops. Its summary and macro pin tables for
run r15 are kept in runs/r15_clock_sinks.txt.

The core_clk pin of each timing model carries the insertion as minimum
and maximum clock tree path arcs. Port budgets count from the mean
arrival at the registers (section 5).

4 Resets
========

core_rst_n and axi_rst_n are asynchronous at the pins and each enters a
two-flop synchronizer of its own domain. Either may be asserted alone. A
core reset also resets the AXI4-Lite domain and abandons an accepted
transfer, which is why the master must follow axi_reset_out_n. No order
between the two releases is required. Both are expected low at power-up
for at least four core_clk cycles. After a core reset the block sweeps
all 16 memories with zero words before it accepts requests (interface
document, section 8).

5 Port budgets
==============

The port budgets of the specification are given in the table below,
each counted from the mean clock arrival at the registers, with the worst
setup slack of the port paths on the extracted database at SS. Hold is
met at every port at FF in both modes (sign-off's slack check).

=====================  ========  ========  ========  ==============
Interface              Clock     Outside   Inside    Setup slack
=====================  ========  ========  ========  ==============
Request inputs         core_clk  500 ps    750 ps    +292.6 ps
Training inputs        core_clk  560 ps    690 ps    +183.4 ps
Squash inputs          core_clk  500 ps    750 ps    +326.4 ps
Response outputs       core_clk  625 ps    625 ps    +292.2 ps
axi_phase              core_clk  625 ps    625 ps    +338.3 ps
AXI4-Lite inputs       axi_clk   1,000 ps  1,500 ps  +616.9 ps
AXI4-Lite outputs      axi_clk   1,000 ps  1,500 ps  +1,042.3 ps
Scan inputs            core_clk  500 ps    750 ps    +163.3 ps
Scan outputs           core_clk  625 ps    625 ps    +268.9 ps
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
Block power                 103.1 mW at TT on the workload run, 79.3 mW of it in the macros
Static drop, block only     1.263% on VDD, 1.245% on VSS (8.8 mV)
==========================  ==========================================

The drop figure is the block's own, from the bumps to the cells and the
macro pins, at 0.7 V with ideal bumps. The chip's grid and package add
their drop above the bumps, and the total must stay within the chip's
budget. The macro power is the macros' own Liberty power plus the
specification's estimates (2.0 mW per fakeram_256x64, 1.2 mW per
fakeram7_256x32, 1.5 mW per fakeregfile_128x64), so the drop is an
estimate too.

7 Scan
======

Full scan runs through eight chains from scan_in[7:0] to scan_out[7:0],
shifted on core_clk while scan_en is 1. The chains are given in the table
below. Every clock gate's test enable is driven by scan_en, so all flops
shift. scan_en must be held at 0 by case analysis in the top's functional
mode. The kit's scan flop has only an inverted output, so a chain's
polarity depends on the number of inversions along it. A shift simulation
of the final netlist checks each chain's length and polarity
(``make scan-shift``).

======  ==========  =============
Chain   Length      Polarity
======  ==========  =============
0       800         non-inverting
1       800         non-inverting
2       801         inverting
3       800         non-inverting
4       800         non-inverting
5       801         inverting
6       800         non-inverting
7       801         inverting
======  ==========  =============

8 Behaviour at the full rate
============================

The block answers four requests and takes two training updates in every
cycle, without backpressure. At that rate training reads an L1 bank in
every cycle, so requests often lose a bank and get no prediction from it.
The bench measures this on two workloads, given in the table below (seed
1, 2,000 measured cycles each).

==========================================  ===========  ===============  ===============
Workload                                    Responses    Lost-bank share  Confident share
==========================================  ===========  ===============  ===============
Independent requests (``workload``)         4.0 a cycle  0.778            0.014
One fetch group a cycle (``fetchgroup``)    4.0 a cycle  0.846            0.002
==========================================  ===========  ===============  ===============

With four consecutive instructions of one fetch group in each cycle, the
L2 hash maps the whole group to one L2 bank whenever the histories are
equal, since the address bits that separate the instructions do not
reach the bank bits, and slots 1 to 3 then lose that bank most of the
time. This is a known weakness of the frozen design (design review,
section 2).

9 Core rules
============

The squash compares sequence tags modulo 256, so the core must keep the
tags of all instances in the predictor within a span of 128. Training
updates must return the context and the predicted value of the response
unchanged.
